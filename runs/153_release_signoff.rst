Sign-off of release 2.0.1
=========================

This run is ``make signoff`` on a fresh clone of ``ec3e531``, with an empty home folder. ``make signoff`` built
the layout from the RTL through the hold ECO and its GDS, synthesized the RTL for the equivalence reference, and
built the routed block of release 1.3 again from its commit ``4d21afe`` for the frozen check, checked against the
DEF checksum of run 126 (``18_hold_eco.def: OK``). It then ran the whole sign-off and the project's own checks,
and took 22.8 minutes on 15 cores. The final DEF is byte for byte that of release 2.0's sign-off, run 148
(SHA-256 ``20c49a002cb5921e6e37ac67d8ecb2f177ea7bd36ee3aca7b1ecae957d98f585``), which ``make layout-sum`` now
checks against ``flow/eco/release_2.0.sha256``. Later commits change only documents and run records.

Result
------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  frozen       4 of 4 items passed, 228 s
   PASS  gatesim      24 of 24 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 640 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS batiste_fmt: 31 passed; not applicable: rebuilt, levels, faults
   PASS scan_shift_sim
   PASS reset_sim
   PASS utilization
   PASS clock_tree_report
   PASS clock_route_check
   PASS spare_report
   PASS coupling_check
   PASS em_report
   PASS bridge-double-reset: 1981448 cases at vec_clk 8.0 ns, 1981448 cases at vec_clk 8.5 ns
   PASS layout_sum: the built block is the released one byte for byte

The ``lock`` item now holds the limits file alone, since the testbench is no longer locked. The bench item reads
``clock/vec_clk: period_ns is 8.0; the runs applied 8.0 ns``: every run, ``test=cross_reset`` included, worked at
8.0 ns. ``gatesim`` ran the twelve runs on the synthesized and the final netlists.

The signal part of the current density report (``build/em/em_report.rpt``)::

   Via1          0.4 mA/cut   75540     3.4%      0.0135      1 cut  net8544 (data) at (1984.32, 1226.40)
   Metal2          2 mA/um   101815     3.4%      0.0135    0.20 um  net8544 (data) at (1984.32, 1225.98)
   Metal3          2 mA/um    72633     1.8%      0.0071    0.20 um  net8543 (data) at (1981.92, 1225.56)

Testbench against release 2.0
-----------------------------

``git diff --numstat 95db349 ec3e531 -- tb model design.json``::

   1    1    design.json
   82   2    tb/batiste_fmt_tb.sv
   234  14   tb/batiste_fmt_tests.svh

The model is unchanged. The 16 lines removed from ``tb/`` and the one changed in ``design.json`` are those of the
phase placement, each named with its reason in run 149. Everything else is added: the phase placement itself,
``test=held_start`` and ``test=dropped_request`` with their entry in ``test=reg_reset`` (run 151) and the cases
that ``busy_window_sweep`` appends after its first 30 (run 154).

Against release 2.0
-------------------

==========================================  ==========================  ==========================
figure                                      run 148 (release 2.0)       run 153 (release 2.0.1)
==========================================  ==========================  ==========================
final DEF                                   ``20c49a00...``             the same, byte for byte
setup / hold at slow, worst                 +0.242 / +0.045 ns          the same
power, typical                              44.13 mW                    the same
cells after synthesis                       17,971                      the same
bench runs at 8.0 ns                        11 of 12, ``cross_reset``   12 of 12
                                            at 8.5 ns
twelve runs, ``rtl_simulation_s``           7.6 s                       9.6 s
``vectors_per_cycle`` / strobe to edge      1.000 / 5 cycles            1.000 / 5 cycles
line / branch coverage                      99.103% / 99.115%           99.359% / 99.336%
mutants, sign-off's draw, all / control     27 of 30 / 19 of 20         27 of 30 / 19 of 20,
                                                                        survivors 1, 2, 12, 105
current density, grid / trees / signals     30.8% / 9.7% / -            30.8% / 9.7% / 3.4%
bridge check, 8.0 and 8.5 ns                0 faults in 1,981,448 each  the same
==========================================  ==========================  ==========================

The twelve runs take 2 s longer in simulation, from the two new parts of ``test=reg_reset`` and from
``test=cross_reset`` at 8.0 ns, well inside the 40 s limit. The lines newly covered are the exit of the
bridge's ``PORT_DROP`` (``fmt_reg_bridge.sv`` 165 and 166), and no line is newly uncovered.

CI (``.ci/run`` in an empty environment) passed on a clean clone of the same commit in 288 s.

The twelve runs at 8.5 ns
-------------------------

The bench that the run built, started by hand with ``+period_ns=8.5`` for each run of ``design.json``
(``build/signoff/batiste_fmt/bench/obj/bench +verilator+seed+1 ARGS +period_ns=8.5``), passed all twelve, each
naming ``vec_clk 8.50 ns`` in its first line, in 10.4 s of simulation together. ``test=cross_reset`` placed its 26
``reg_clk`` edges, and ``test=reg_reset`` ran its two new parts. Coverage and the mutant draw were taken at 8.0 ns
only.

``make check-faults`` on the working build, whose DEF is the same, with the scripts of this commit, saw every own
check fail on its broken input, the new fault of the current density report (SRAM outputs toggling a thousand
times as often) and ``layout-sum-fault`` among them, in 3.3 minutes.

Not run here
------------

The hand-off views and the kit's extra DRC rules were not run again, because the block is byte for byte that of
release 2.0 (runs 146 and 147 stand). ``make bridge-reg-bound``, ``make bridge-proofs``, ``make mutant-proofs``
and the six further draws are outside the sign-off, and ran in runs 150, 151 and 154.
