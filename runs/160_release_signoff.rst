Release sign-off of release 2.1
===============================

``make signoff`` ran on a clean clone of ``a16c69f`` under ``/work``, with ``build`` a link to an empty folder
and an empty home folder. It built the layout from the RTL and release 1.3's routed block from ``4d21afe`` for
the frozen check, ran the whole sign-off and then ``make checks``, in 25.1 minutes. ``make check-faults`` ran
afterwards in the same clone, and CI (``.ci/run``) ran on another clean clone of ``a16c69f`` with an empty
environment.

Results
-------

::

   SIGNOFF PASS batiste_fmt: 31 passed; not applicable: rebuilt, levels, faults
   figures: bench_vectors_per_cycle=1 bench_strobe_to_edge_cycles=5 synth_cells=18036
     die_area_um2=2.5334e+06 cell_area_um2=6.5611e+05 power_mw=44.322 period_ns=8 setup_slack_ns=0.21053
     hold_slack_ns=0.045612 timed_endpoints=41513 exceptions=17 excepted_endpoints=13459 max_delays_ns=66
   PASS scan_shift_sim, reset_sim, utilization, clock_tree_report (vec_clk), clock_tree_report (reg_clk),
        clock_route_check, spare_report, coupling_check, em_report
   PASS bridge-double-reset: 1981448 cases at vec_clk 8.0 ns, 1981448 cases at vec_clk 8.5 ns
   PASS layout_sum: the built block is the released one byte for byte

The final DEF is byte for byte that of run 157 (SHA-256 ``30ebc512...``), so the layout figures of run 157 and
the hand-off of run 158 hold for the release.

======================================  ==========================================================
figure                                  run 160
======================================  ==========================================================
setup / hold at slow                    +0.2105 / +0.1806 ns
hold at typical / fast                  +0.1090 / +0.0456 ns
scan shift, setup / hold                +27.255 / +0.0456 ns
recovery at slow / removal at fast      +3.589 / +0.291 ns
port registers against the mean         75.8 ps (``vec_clk``), 32.1 ps (``reg_clk``)
IR drop                                 0.051% (VDD), 0.035% (VSS)
insertion / skew, ``vec_clk``           1.580 to 2.029 / 0.449 ns
insertion / skew, ``reg_clk``           0.856 to 0.924 / 0.068 ns
clock routing                           0 pieces off the rule on 1,380 trunk nets
current density, grid / trees / nets    25.7% / 11.0% / 2.0%
coupling                                1 net flagged, listed (0.69)
spares                                  1,156 in 103 groups, 315 tie cells, 141.4 um at worst
line / branch coverage                  99.363% (780 of 785) / 99.344% (454 of 457)
mutants, sign-off's draw                27 of 30 / 19 of 20, survivors 1, 2, 12 and 105
twelve runs at 8.0 ns                   9.1 s of simulation, 45 s for the bench check
======================================  ==========================================================

The lines and branches not reached are those of release 2.0.1: the default arms of the bridge's bus state
machine and of the register file's access state machine, and the skip split arm of the sequencer. The START
branch's flush, which the bench of run 157 did not yet reach, is reached by ``test=start_flush``.

``make check-faults`` in the same clone passed: each own check, the clock gate query and the two checksums
failed on its broken input (24 expected failures, the bridge check's among them).

CI: ``CI_RC=0``, 321 s on 15 cores, with the function checks (lock, design, bench, coverage, mutants), the bridge
check at both periods, synthesis, the flow through the spare cells with equivalence, the floorplan check and
its cases, and the early sign-off of the constraints.

The twelve runs at 8.5 ns
-------------------------

The bench built from the release's ``tb/`` in the working build (``tests/run_bench.sh``), started by hand with
``+period_ns=8.5`` for each run of ``design.json``, passed all twelve, and ``test=cross_reset`` placed 26 of 26
``reg_clk`` edges at their phases.

Not run
-------

The kit's extra DRC rules are in run 158. The sign-off's ``record`` item compares the figures with those that
release 2.0 recorded, within its tolerances; they were not recorded again.
