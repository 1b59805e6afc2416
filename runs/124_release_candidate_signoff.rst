Sign-off of the first release candidate of 1.3
==============================================

This run signed off the layout with the clock tree balanced within 0.15 ns. The release then took a window of
0.2 ns, which left 66 balancing stages out and gave 53 ps more setup at the same skew, and run 126 is the
sign-off of the release itself.

This run is ``make signoff`` on a fresh clone of commit ``749fd07``, with an empty home folder.
``make signoff`` rebuilt synthesis, every layout stage with the spare cells, the hold ECO and its sign-off
parasitics run, and the routed block of release 1.2 from its commit, the two builds side by side, then ran the
whole sign-off and the project's own checks, and took 19.5 minutes. The figures in
``runs/signoff.csv`` had been recorded from a build of the same flow (``--record``, run 122).

::

   PASS  lock, size, design, structure, bench, placement, crossings, grid, antenna, equiv, parasitics,
         electrical, corners, slack, coverage, rtl, frozen, macros, clocks, constrained, exceptions, sdc,
         routing, power, gatesim, ir, lvs, drc, mutants, goals, record
   N/A   rebuilt, levels, faults
   SIGNOFF PASS batiste_fmt: 31 passed; not applicable: rebuilt, levels, faults

The DEF of the hold ECO is byte for byte that of the final working build of run 122
(SHA-256 ``8635d55d...``), and every figure and path below is the same in both. The ``frozen`` item compares the final layout with the rebuilt block of release
1.2::

   frozen logic 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   note: logic: frozen.except allows 109 changes
   cells_added 2040, cells_removed 481, cells_resized 1609, cells_moved 8009, nets_rerouted 21476

The 109 changes are the spare registers, which the configuration lists under ``except`` as
``spare_*_flop_*``. The other added and removed cells are spare gates, tie cells, buffers and hold cells.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 118 (release 1.2)
     - run 124 (release 1.3)
   * - cells placed besides the spares, fillers aside
     - 27,111
     - 27,185
   * - spare cells / tie cells of the spares alone
     -
     - 1,167 / 318, in 104 groups (101 full)
   * - synthesis cells other than flops / scan flops
     - 10,500 / 6,249
     - 10,500 / 6,249
   * - clock tree buffers: upper and leaf / gate buffers / balancing (with 15 root, trunk, tap and branch cells)
     - 409 / 862 / 64
     - 408 / 862 / 103
   * - clock gate copies
     - 761
     - 761
   * - control tree buffers: ``vec_clk`` reset / ``reg_clk`` reset / ``scan_en`` / ``scan_mode``
     - 996 / 4 / 1,159 / 3, up to 6 / 3 / 6 / 3 levels
     - 1,012 / 4 / 1,160 / 4, up to 6 / 3 / 7 / 4 levels
   * - tie cells of the design
     - 291
     - 291
   * - other placement / repair buffers
     - 3,743 / 875
     - 3,743 / 864
   * - hold cells, SRAM inputs / others
     - 486 / 231
     - 485 / 262
   * - cell area, utilization (spares included)
     - 628,202 um2, 57.0%
     - 649,791 um2, 57.9%
   * - workload power at typical
     - 40.4 mW
     - 41.3 mW
   * - of it clock tree cells and gates / registers / combinational / SRAMs
     - 10.5 / 13.1 / 3.1 / 13.6 mW
     - 10.8 / 13.7 / 3.2 / 13.6 mW
   * - of it spare registers, clock pins included / spare gates
     -
     - 0.55 / 0.00 mW
   * - setup slack, func, slow / typ / fast (ns)
     - +0.280 / +2.540 / +3.104
     - +0.219 / +2.614 / +3.156
   * - hold slack, func, slow / typ / fast (ns)
     - +0.169 / +0.088 / +0.044
     - +0.184 / +0.098 / +0.047
   * - shift, setup at slow / hold at fast (ns)
     - +27.249 / +0.044
     - +27.338 / +0.047
   * - recovery at slow / removal at fast (ns)
     - +4.137 / +0.368
     - +4.946 / +0.363
   * - insertion and skew, own check at slow with the derate
     - 1.614 to 2.093 ns, 0.479 ns
     - 1.567 to 1.938 ns, 0.371 ns
   * - sign-off clock skew / port skew
     - 0.254 / 0.091 ns
     - 0.225 / 0.110 ns
   * - static IR drop, VDD / VSS
     - 0.04%
     - 0.041% / 0.048%
   * - wire length
     - 2.86 m
     - 2.84 m
   * - nets ahead of reset pins flagged for coupling (own check)
     - 29
     - 1, listed (``control_tree_vec_reset_top_net``, 0.69)
   * - worst current density, grid / trees, of the limit (own report, fast corner)
     - 31.1% / 8.7% (report run on that layout later)
     - 30.5% / 10.1%
   * - spares: worst register distance to a full group / area share
     -
     - 142.5 um / 2.95%
   * - coverage, mutants all / control
     - 99.1 / 99.1%, 27 of 30 / 19 of 20
     - 99.1 / 99.1%, 27 of 30 / 19 of 20

The setup slack at slow is 61 ps below release 1.2's. The placement, before the clock tree, has the same
slack as release 1.2 to the picosecond (+0.498 ns), so the difference comes with the clock tree, whose
balancing now lines the registers up to a register rather than to an SRAM pin (run 122). The worst path is
still the sequencer's ``v_word`` loop. Power rises by 0.9 mW, of which 0.55 mW are the spare registers' clock
pins.

Worst paths
-----------

The five worst setup and hold paths of mode ``func`` at each corner, by start and end point, from
``scripts/worst_paths.py`` on the run's timing reports (slack in ns). Mode ``shift`` has the same hold paths,
and its setup slacks start at +27.3 ns.

::

   func fast_1p32V_m40C setup
       3.156  vec_clk       strobe_data[2] -> u_compare.strobe_q[2]$_DFF_PN0_
       3.211  vec_clk       strobe_data[3] -> u_compare.strobe_q[3]$_DFF_PN0_
       3.346  vec_clk       strobe_data[14] -> u_compare.strobe_q[14]$_DFF_PN0_
       3.411  vec_clk       strobe_data[4] -> u_compare.strobe_q[4]$_DFF_PN0_
       3.456  vec_clk       strobe_data[0] -> u_compare.strobe_q[0]$_DFF_PN0_
   func fast_1p32V_m40C hold
       0.047  vec_clk       fill_data[33] -> u_fill.held_data[33]$_DFF_PN0_
       0.047  vec_clk       u_sequencer.v_word[0]$_DFFE_PN0P_ -> u_replay.u_sram.u_macro
       0.047  reg_clk       reg_addr[9] -> u_reg_bridge.bus_addr[9]$_DFF_P_
       0.047  vec_clk       fill_data[22] -> u_fill.held_data[22]$_DFF_PN0_
       0.048  vec_clk       u_sequencer.v_word[40]$_DFFE_PN0P_ -> u_replay.u_sram.u_macro
   func slow_1p08V_125C setup
       0.219  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_sequencer.v_word[34]$_DFFE_PN0P_
       0.227  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_sequencer.v_word[63]$_DFFE_PN0P_
       0.231  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_sequencer.v_word[2]$_DFFE_PN0P_
       0.239  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_sequencer.v_word[15]$_DFFE_PN0P_
       0.239  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_sequencer.v_word[14]$_DFFE_PN0P_
   func slow_1p08V_125C hold
       0.184  vec_clk       fill_data[33] -> u_fill.held_data[33]$_DFF_PN0_
       0.190  vec_clk       u_compare.result_address[16]$_DFF_PN0_ -> u_capture.u_sram.u_macro
       0.199  vec_clk       u_fill.held_data[40]$_DFF_PN0_ -> u_prefetch.u_sram_instr.u_macro
       0.201  vec_clk       u_fill.held_data[4]$_DFF_PN0_ -> u_prefetch.u_sram_pins.u_macro
       0.203  vec_clk       fill_data[26] -> u_fill.held_data[26]$_DFF_PN0_
   func typ_1p20V_25C setup
       2.614  vec_clk       strobe_data[2] -> u_compare.strobe_q[2]$_DFF_PN0_
       2.697  vec_clk       strobe_data[3] -> u_compare.strobe_q[3]$_DFF_PN0_
       2.939  vec_clk       strobe_data[14] -> u_compare.strobe_q[14]$_DFF_PN0_
       3.045  vec_clk       strobe_data[4] -> u_compare.strobe_q[4]$_DFF_PN0_
       3.132  vec_clk       strobe_data[0] -> u_compare.strobe_q[0]$_DFF_PN0_
   func typ_1p20V_25C hold
       0.098  vec_clk       u_compare.result_address[19]$_DFF_PN0_ -> u_capture.u_sram.u_macro
       0.098  vec_clk       fill_data[33] -> u_fill.held_data[33]$_DFF_PN0_
       0.101  vec_clk       u_compare.result_address[16]$_DFF_PN0_ -> u_capture.u_sram.u_macro
       0.105  vec_clk       u_fill.held_data[40]$_DFF_PN0_ -> u_prefetch.u_sram_instr.u_macro
       0.108  vec_clk       fill_data[26] -> u_fill.held_data[26]$_DFF_PN0_

Own checks and hand-off
-----------------------

=============================  =======  ==================================================
step                           minutes  result
=============================  =======  ==================================================
``make signoff``               19.5     SIGNOFF PASS, every own check passes
``make handoff``               3.5      fifteen views and the manifest (run 125)
``make handoff-check``         3.0      pass (run 125)
``make check-faults``          1.1      every fault fails as expected
``make frozen-fault``          0.9      frozen fails on logic, 2 changes, as expected
``.ci/run``                    3.6      pass, on a clean clone of ``d3affa5``
=============================  =======  ==================================================

CI on a clean clone of ``749fd07`` itself failed. The floorplan and scan target check, which only CI runs,
counted the 109 spare registers as scan flops left out of the chains::

   FAIL every scan flop is on a chain (109 left over)

The check now takes spare registers outside the chains only with a tied-low scan enable, and CI makes it fail
on a placed block with one spare register moved onto ``scan_en`` (``make check-floorplan-spare-fault``).
Commit ``d3affa5`` carries that change and nothing that ``make signoff`` reads. The same ``make signoff`` on a
fresh clone of ``d3affa5``, with an empty home folder, gave SIGNOFF PASS on the same 31 checks and passed every
own check in 18.2 minutes, with a DEF of the hold ECO byte for byte that of this run.

::

   PASS scan_shift_sim
   PASS reset_sim
   utilization            57.93 %
   PASS utilization
   insertion delay max    1.938 ns (limit 2.700)
   insertion delay min    1.567 ns
   skew                   0.371 ns (limit 0.600)
   PASS clock_tree_report
   violations             0 pieces, 0.0 um in all, longest first
   PASS clock_route_check
   registers within 150 um of a full group: 6249 of 6249
   PASS spare_report
   flagged nets 1, listed nets 1, flagged, not listed 0
   PASS coupling_check
   PASS em_report
