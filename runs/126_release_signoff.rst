Sign-off of release 1.3
=======================

This run is ``make signoff`` on a fresh clone of the release commit ``4d21afe`` (tag ``v1.3``), with an empty home folder.
``make signoff`` rebuilt synthesis, every layout stage with the spare cells, the hold ECO and its sign-off
parasitics run, and the routed block of release 1.2 from its commit, the two builds side by side, then ran the
whole sign-off and the project's own checks, and took 17.5 minutes. The figures in
``runs/signoff.csv`` had been recorded from a build of the same flow (``--record``, run 122).

::

   PASS  lock, size, design, structure, bench, placement, crossings, grid, antenna, equiv, parasitics,
         electrical, corners, slack, coverage, rtl, frozen, macros, clocks, constrained, exceptions, sdc,
         routing, power, gatesim, ir, lvs, drc, mutants, goals, record
   N/A   rebuilt, levels, faults
   SIGNOFF PASS batiste_fmt: 31 passed; not applicable: rebuilt, levels, faults

The DEF of the hold ECO is byte for byte that of the final working build of run 122
(SHA-256 ``c4226151...``), and every figure and path below is the same in both. The ``frozen`` item compares the final layout with the rebuilt block of release
1.2::

   frozen logic 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   note: logic: frozen.except allows 109 changes
   cells_added 2102, cells_removed 637, cells_resized 1566, cells_moved 7752, nets_rerouted 21457

The 109 changes are the spare registers, which the configuration lists under ``except`` as
``spare_*_flop_*``. The other added and removed cells are spare gates, tie cells, buffers and hold cells.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 118 (release 1.2)
     - run 126 (release 1.3)
   * - cells placed besides the spares, fillers aside
     - 27,111
     - 27,088
   * - spare cells / tie cells of the spares alone
     -
     - 1,167 / 318, in 104 groups (101 full)
   * - synthesis cells other than flops / scan flops
     - 10,500 / 6,249
     - 10,500 / 6,249
   * - clock tree buffers: upper and leaf / gate buffers / balancing (with 15 root, trunk, tap and branch cells)
     - 409 / 862 / 64
     - 408 / 862 / 37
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
     - 3,743 / 872
   * - hold cells, SRAM inputs / others
     - 486 / 231
     - 466 / 244
   * - cell area, utilization (spares included)
     - 628,202 um2, 57.0%
     - 648,519 um2, 57.9%
   * - workload power at typical
     - 40.4 mW
     - 41.0 mW
   * - of it clock tree cells and gates / registers / combinational / SRAMs
     - 10.5 / 13.1 / 3.1 / 13.6 mW
     - 10.5 / 13.7 / 3.2 / 13.6 mW
   * - of it spare registers, clock pins included / spare gates
     -
     - 0.55 / 0.00 mW
   * - setup slack, func, slow / typ / fast (ns)
     - +0.280 / +2.540 / +3.104
     - +0.272 / +2.583 / +3.134
   * - hold slack, func, slow / typ / fast (ns)
     - +0.169 / +0.088 / +0.044
     - +0.177 / +0.095 / +0.044
   * - shift, setup at slow / hold at fast (ns)
     - +27.249 / +0.044
     - +27.311 / +0.044
   * - recovery at slow / removal at fast (ns)
     - +4.137 / +0.368
     - +5.041 / +0.362
   * - insertion and skew, own check at slow with the derate
     - 1.614 to 2.093 ns, 0.479 ns
     - 1.567 to 1.938 ns, 0.371 ns
   * - sign-off clock skew / port skew
     - 0.254 / 0.091 ns
     - 0.242 / 0.096 ns
   * - static IR drop, VDD / VSS
     - 0.04%
     - 0.041% / 0.048%
   * - wire length
     - 2.86 m
     - 2.84 m
   * - nets ahead of reset pins flagged for coupling (own check)
     - 29
     - 1, listed (``control_tree_vec_reset_top_net``, 0.67)
   * - worst current density, grid / trees, of the limit (own report, fast corner)
     - 31.1% / 8.7% (report run on that layout later)
     - 31.0% / 10.0%
   * - spares: worst register distance to a full group / area share
     -
     - 142.5 um / 2.96%
   * - coverage, mutants all / control
     - 99.1 / 99.1%, 27 of 30 / 19 of 20
     - 99.1 / 99.1%, 27 of 30 / 19 of 20

The setup slack at slow is 8 ps below release 1.2's, and the placement, before the clock tree, has the same
slack as release 1.2 to the picosecond (+0.498 ns). The worst path is still the sequencer's ``v_word`` loop.
Power rises by 0.6 mW, of which 0.55 mW are the spare registers' clock pins. With the spares' own tie cells
counted, the cells besides the spares are 27,406, still under 27,500.

Worst paths
-----------

The five worst setup and hold paths of mode ``func`` at each corner, by start and end point, from
``scripts/worst_paths.py`` on the run's timing reports (slack in ns). Mode ``shift`` has the same hold paths,
and its setup slacks start at +27.3 ns.

::

   func fast_1p32V_m40C setup
       3.134  vec_clk       strobe_data[2] -> u_compare.strobe_q[2]$_DFF_PN0_
       3.138  vec_clk       strobe_data[3] -> u_compare.strobe_q[3]$_DFF_PN0_
       3.342  vec_clk       strobe_data[14] -> u_compare.strobe_q[14]$_DFF_PN0_
       3.354  vec_clk       strobe_data[4] -> u_compare.strobe_q[4]$_DFF_PN0_
       3.422  vec_clk       strobe_data[0] -> u_compare.strobe_q[0]$_DFF_PN0_
   func fast_1p32V_m40C hold
       0.044  reg_clk       reg_addr[10] -> u_reg_bridge.bus_addr[10]$_DFF_P_
       0.045  vec_clk       fill_data[40] -> u_fill.held_data[40]$_DFF_PN0_
       0.045  vec_clk       fill_data[27] -> u_fill.held_data[27]$_DFF_PN0_
       0.045  vec_clk       fill_data[59] -> u_fill.held_data[59]$_DFF_PN0_
       0.045  vec_clk       fill_data[33] -> u_fill.held_data[33]$_DFF_PN0_
   func slow_1p08V_125C setup
       0.272  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_replay.next_address[7]$_DFFE_PN0P_
       0.274  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_sequencer.v_word[34]$_DFFE_PN0P_
       0.274  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_prefetch.consume_pointer[6]$_DFF_PN0_
       0.278  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_replay.next_address[6]$_DFFE_PN0P_
       0.279  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_sequencer.v_word[6]$_DFFE_PN0P_
   func slow_1p08V_125C hold
       0.177  vec_clk       fill_data[33] -> u_fill.held_data[33]$_DFF_PN0_
       0.208  vec_clk       u_fill.held_data[15]$_DFF_PN0_ -> u_prefetch.u_sram_pins.u_macro
       0.209  vec_clk       u_compare.result_address[16]$_DFF_PN0_ -> u_capture.u_sram.u_macro
       0.210  vec_clk       fill_data[35] -> u_fill.held_data[35]$_DFF_PN0_
       0.215  reg_clk       reg_addr[10] -> u_reg_bridge.bus_addr[10]$_DFF_P_
   func typ_1p20V_25C setup
       2.583  vec_clk       strobe_data[3] -> u_compare.strobe_q[3]$_DFF_PN0_
       2.591  vec_clk       strobe_data[2] -> u_compare.strobe_q[2]$_DFF_PN0_
       2.925  vec_clk       strobe_data[14] -> u_compare.strobe_q[14]$_DFF_PN0_
       2.967  vec_clk       strobe_data[4] -> u_compare.strobe_q[4]$_DFF_PN0_
       3.093  vec_clk       strobe_data[0] -> u_compare.strobe_q[0]$_DFF_PN0_
   func typ_1p20V_25C hold
       0.095  vec_clk       fill_data[33] -> u_fill.held_data[33]$_DFF_PN0_
       0.106  reg_clk       reg_addr[10] -> u_reg_bridge.bus_addr[10]$_DFF_P_
       0.110  vec_clk       u_compare.result_address[16]$_DFF_PN0_ -> u_capture.u_sram.u_macro
       0.111  vec_clk       u_prefetch.fetch_pointer[0]$_DFF_PN0_ -> u_prefetch.u_sram_instr.u_macro
       0.114  vec_clk       fill_data[40] -> u_fill.held_data[40]$_DFF_PN0_

Own checks and hand-off
-----------------------

=============================  =======  ==================================================
step                           minutes  result
=============================  =======  ==================================================
``make signoff``               17.5     SIGNOFF PASS, every own check passes
``make handoff``               2.7      fifteen views and the manifest (run 127)
``make handoff-check``         2.3      pass (run 127)
``make handoff-check-fault``   2.1      the three faults fail as expected
``make check-faults``          1.0      every fault fails as expected
``make frozen-fault``          1.0      frozen fails on logic, 2 changes, as expected
``.ci/run``                    3.1      pass, on a clean clone of ``f366610``, which adds only run records
=============================  =======  ==================================================

::

   PASS scan_shift_sim
   PASS reset_sim
   utilization            57.88 %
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
