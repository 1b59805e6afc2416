Sign-off of release 1.4
=======================

This run is ``make signoff`` on a fresh clone of ``778d0c3``, with an empty home folder. ``make signoff``
built the routed block of release 1.3 again from its commit ``4d21afe``, checked its DEF against the checksum
of run 126 (``18_hold_eco.def: OK``), made the FAIL_MASK change on it and the GDS, synthesized the new RTL as
the equivalence reference, then ran the whole sign-off and the project's own checks, and took 20.3 minutes.
The figures in ``runs/signoff.csv`` had been recorded from the working build of run 128 (``--record``).
Later commits change only documents and run records.

A first clean run of ``427b347`` had given the same verdict, the same DEF and the same figures, apart from
the time of the simulations. The fault targets, the change report and the sign-off configuration's layout of
its exceptions were brought to their final form after it, and this run repeats the whole sign-off on the
final files.

::

   PASS  lock, design, size, structure, crossings, placement, grid, bench, antenna, equiv, parasitics,
         electrical, corners, slack, coverage, frozen, power, clocks, exceptions, constrained, sdc, routing,
         macros, ir, rtl, gatesim, lvs, mutants, drc, goals, record
   N/A   rebuilt, levels, faults
   SIGNOFF PASS batiste_fmt: 31 passed; not applicable: rebuilt, levels, faults

The DEF of the change is byte for byte that of the working build of run 128 (SHA-256 ``b0f13c93...``), on
whose GDS the kit's extra rules ran (run 131). The ``frozen`` item compares the final layout with the rebuilt
block of release 1.3::

   frozen base_layers 0 changes, logic 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes,
          outline 0 changes, layer/TopVia1, TopMetal1, TopVia2, TopMetal2 0 changes each
   note: logic: frozen.except allows 25 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 147

The 25 changes are the eight spare registers that hold the mask and the 17 registers whose inputs the change
joins (``bus_read_data[7:0]``, ``result_mask[7:0]``, ``result_valid``), which the configuration lists under
``except``. ``equiv`` proves the netlist equal to the synthesis of the new RTL and ``rtl`` to the RTL, and
``gatesim`` ran the twelve runs of the grown bench on the synthesized and the final netlists.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 126 (release 1.3)
     - run 129 (release 1.4)
   * - cells placed besides the spares, fillers aside
     - 27,088
     - 27,088
   * - spare cells / in use / tie cells of the spares alone
     - 1,167 / 0 / 318, in 104 groups (101 full)
     - 1,104 left / 63 / 318, 87 groups still full
   * - spares used, by kind
     -
     - 8 registers, 13 muxes, 3 A21OI, 8 NOR2B, 6 NAND2, 8 NOR2, 1 O21AI, 5 inverters, 11 buf_2
   * - synthesis cells / of them registers
     - 17,732 / 6,249
     - 17,810 / 6,257 (the metal-only build keeps release 1.3's 6,249 scan flops and takes the 8 spares)
   * - clock tree buffers / gate copies / control tree buffers / tie cells / placement and repair buffers / hold cells
     - 1,322 / 761 / 2,180 / 291 / 3,743 and 872 / 466 and 244
     - the same
   * - cell area, utilization (spares included)
     - 648,519 um2, 57.9%
     - 648,519 um2, 57.9%
   * - workload power at typical
     - 41.0 mW
     - 41.0 mW (41.01)
   * - of it clock tree cells and gates / registers / combinational / SRAMs
     - 10.5 / 13.7 / 3.2 / 13.6 mW
     - 10.5 / 13.7 / 3.2 / 13.6 mW
   * - of it spare registers, the eight mask registers included / spare gates
     - 0.55 / 0.00 mW
     - 0.55 / 0.00 mW
   * - setup slack, func, slow / typ / fast (ns)
     - +0.272 / +2.583 / +3.134
     - +0.247 / +2.585 / +3.131
   * - hold slack, func, slow / typ / fast (ns)
     - +0.177 / +0.095 / +0.044
     - +0.177 / +0.094 / +0.044
   * - through the change's nets: worst setup at slow / hold at slow, typ, fast (ns)
     -
     - +0.247 / +0.887, +0.514, +0.304
   * - shift, setup at slow / hold at fast (ns)
     - +27.311 / +0.044
     - +27.301 / +0.044
   * - recovery at slow / removal at fast (ns)
     - +5.041 / +0.362
     - +5.040 / +0.362
   * - insertion and skew, own check at slow with the derate
     - 1.567 to 1.938 ns, 0.371 ns
     - 1.567 to 1.938 ns, 0.371 ns
   * - sign-off clock skew / port skew
     - 0.242 / 0.096 ns
     - 0.242 / 0.096 ns
   * - static IR drop, VDD / VSS
     - 0.041% / 0.048%
     - 0.041% / 0.048%
   * - wire length
     - 2.84 m
     - 2.85 m, 13.7 mm added, 11.9 mm of it on the 63 new nets
   * - layers changed against the start
     -
     - Metal1 to Metal5 and Via1 to Via4, on 147 nets; TopVia1 to TopMetal2 unchanged
   * - nets ahead of reset pins flagged for coupling (own check)
     - 1, listed (``control_tree_vec_reset_top_net``, 0.67)
     - the same
   * - worst current density, grid / trees, of the limit (own report, fast corner)
     - 31.0% / 10.0%
     - 30.9% / 10.0%
   * - spares: worst register distance to a full group / area share
     - 142.5 um / 2.96%
     - 279.5 um of the spares left / 2.95%
   * - coverage, mutants all / control
     - 99.1 / 99.1%, 27 of 30 / 19 of 20
     - 99.1 / 99.1%, 27 of 30 / 19 of 20

Setup at slow loses 25 ps, on the read-back path of FAIL_MASK: ``u_regs.state[0]`` through the read logic and
the mux of bit 2 into ``bus_read_data[2]``, +0.247 ns. The worst path of the decision loop is now +0.268 ns,
4 ps below release 1.3's +0.272 ns, on another pair of ``v_word`` registers. The cells, their places, the
clock tree and the supply figures are release 1.3's, since no cell moved, and power rises by 10 uW.

Paths through the change
------------------------

``make eco-paths`` times every path through the change's 63 nets at each corner with the parasitics of this
run. The worst of each kind, in ns::

   slow   setup     0.247  u_regs.state[0]$_DFFE_PN0P_/Q   u_regs.bus_read_data[2]$_DFFE_PN0P_/D
   slow   setup     0.291  u_regs.state[0]$_DFFE_PN0P_/Q   u_regs.bus_read_data[4]$_DFFE_PN0P_/D
   slow   setup     0.348  u_regs.state[0]$_DFFE_PN0P_/Q   u_regs.bus_read_data[3]$_DFFE_PN0P_/D
   slow   hold      0.887  spare_g34_flop_0/Q              u_regs.bus_read_data[7]$_DFFE_PN0P_/D
   typ    setup     3.498  u_regs.state[0]$_DFFE_PN0P_/Q   u_regs.bus_read_data[2]$_DFFE_PN0P_/D
   typ    hold      0.514  spare_g34_flop_0/Q              u_regs.bus_read_data[7]$_DFFE_PN0P_/D
   fast   setup     5.291  u_regs.state[0]$_DFFE_PN0P_/Q   u_regs.bus_read_data[4]$_DFFE_PN0P_/D
   fast   hold      0.304  spare_g34_flop_0/Q              u_regs.bus_read_data[7]$_DFFE_PN0P_/D

The worst slack of the paths through the change at each endpoint group, in ns (198 paths, every endpoint
once for setup and once for hold at each corner, in ``eco_paths.rpt``)::

   endpoint                     slow setup  slow hold   typ setup  typ hold   fast setup  fast hold
   u_regs.bus_read_data[7:0]        +0.247      +0.887      +3.498      +0.514      +5.291      +0.304
   u_compare.result_valid           +1.780      +1.568      +4.385      +0.934      +5.818      +0.581
   u_compare.result_mask[7:0]       +3.346      +1.088      +5.314      +0.624      +6.404      +0.365
   mask registers (spares)          +2.587      +0.955      +5.000      +0.559      +6.344      +0.336

The paths into ``result_mask`` and ``result_valid`` have over 1.7 ns of setup at slow, and into the mask
registers over 2.5 ns. The slowest transition on a net of the change is 0.846 ns at slow
(``eco_channel_mask_4``, which runs from its register beside ``u_regs`` through a buffer to the compare
unit), 0.500 ns at typical and 0.294 ns at fast, against the 1.0 ns limit.

Worst paths
-----------

The five worst setup and hold paths of mode ``func`` at each corner, by start and end point, from
``scripts/worst_paths.py`` on the run's timing reports (slack in ns). Mode ``shift`` has the same hold paths,
and its setup slacks start at +27.3 ns.

::

   func fast_1p32V_m40C setup
       3.131  vec_clk       strobe_data[2] -> u_compare.strobe_q[2]$_DFF_PN0_
       3.145  vec_clk       strobe_data[3] -> u_compare.strobe_q[3]$_DFF_PN0_
       3.342  vec_clk       strobe_data[14] -> u_compare.strobe_q[14]$_DFF_PN0_
       3.353  vec_clk       strobe_data[4] -> u_compare.strobe_q[4]$_DFF_PN0_
       3.422  vec_clk       strobe_data[0] -> u_compare.strobe_q[0]$_DFF_PN0_
   func fast_1p32V_m40C hold
       0.044  reg_clk       reg_addr[10] -> u_reg_bridge.bus_addr[10]$_DFF_P_
       0.045  vec_clk       fill_data[40] -> u_fill.held_data[40]$_DFF_PN0_
       0.045  vec_clk       fill_data[27] -> u_fill.held_data[27]$_DFF_PN0_
       0.045  vec_clk       fill_data[59] -> u_fill.held_data[59]$_DFF_PN0_
       0.045  vec_clk       fill_data[33] -> u_fill.held_data[33]$_DFF_PN0_
   func slow_1p08V_125C setup
       0.247  vec_clk       u_regs.state[0]$_DFFE_PN0P_ -> u_regs.bus_read_data[2]$_DFFE_PN0P_
       0.268  vec_clk       u_sequencer.v_word[5]$_DFFE_PN0P_ -> u_sequencer.v_word[23]$_DFFE_PN0P_
       0.272  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_replay.next_address[7]$_DFFE_PN0P_
       0.274  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_sequencer.v_word[34]$_DFFE_PN0P_
       0.274  vec_clk       u_sequencer.v_word[60]$_DFFE_PN0P_ -> u_prefetch.consume_pointer[6]$_DFF_PN0_
   func slow_1p08V_125C hold
       0.177  vec_clk       fill_data[33] -> u_fill.held_data[33]$_DFF_PN0_
       0.208  vec_clk       u_fill.held_data[15]$_DFF_PN0_ -> u_prefetch.u_sram_pins.u_macro
       0.209  vec_clk       u_compare.result_address[16]$_DFF_PN0_ -> u_capture.u_sram.u_macro
       0.210  vec_clk       fill_data[35] -> u_fill.held_data[35]$_DFF_PN0_
       0.215  reg_clk       reg_addr[10] -> u_reg_bridge.bus_addr[10]$_DFF_P_
   func typ_1p20V_25C setup
       2.585  vec_clk       strobe_data[2] -> u_compare.strobe_q[2]$_DFF_PN0_
       2.594  vec_clk       strobe_data[3] -> u_compare.strobe_q[3]$_DFF_PN0_
       2.925  vec_clk       strobe_data[14] -> u_compare.strobe_q[14]$_DFF_PN0_
       2.965  vec_clk       strobe_data[4] -> u_compare.strobe_q[4]$_DFF_PN0_
       3.092  vec_clk       strobe_data[0] -> u_compare.strobe_q[0]$_DFF_PN0_
   func typ_1p20V_25C hold
       0.094  vec_clk       fill_data[33] -> u_fill.held_data[33]$_DFF_PN0_
       0.106  reg_clk       reg_addr[10] -> u_reg_bridge.bus_addr[10]$_DFF_P_
       0.110  vec_clk       u_compare.result_address[16]$_DFF_PN0_ -> u_capture.u_sram.u_macro
       0.111  vec_clk       u_prefetch.fetch_pointer[0]$_DFF_PN0_ -> u_prefetch.u_sram_instr.u_macro
       0.114  vec_clk       fill_data[40] -> u_fill.held_data[40]$_DFF_PN0_

Own checks and hand-off
-----------------------

=============================  =======  ==================================================
step                           minutes  result
=============================  =======  ==================================================
``make signoff``               20.3     SIGNOFF PASS, every own check passes
``make eco-paths``             1.0      the paths above
``make handoff``               2.8      fifteen views and the manifest (run 130)
``make handoff-check``         2.6      pass (run 130)
``make handoff-check-fault``   2.3      the three faults fail as expected
``make check-faults``          1.1      every fault fails as expected
``make frozen-fault``          1.8      frozen fails on logic (2 changes) and on the base layers (a filler moved)
``make equiv``, final netlist  4        no answer, 862 registers without a partner (tools notes, section
                                        Equivalence); the sign-off's ``equiv`` and ``rtl`` pass
``.ci/run``                    3.6      pass, on a clean clone of ``5397617``, which adds only run records
=============================  =======  ==================================================

A first ``make check-faults``, on the build of ``427b347``, passed every fault but two.
``spare-report-fault`` removed a group from the layout of the change, where the reach is reported and no longer held to 150 um, and
``spare-report-eco-fault`` expected a failure on a driven output where the report first names an untied
input. Commit ``4a3d981`` moves the first onto the routed block of release 1.3 and ``47543aa`` widens the
second's expected reason, and both then fail as expected.

::

   PASS scan_shift_sim
   PASS reset_sim
   utilization            57.88 %
   PASS utilization
   insertion delay max    1.938 ns (limit 2.700)
   insertion delay min    1.567 ns
   skew                   0.371 ns (limit 0.600)
   PASS clock_tree_report
   PASS clock_route_check
   spare cells used by the change 63 (aoi 3, buf 11, flop 8, inv 5, mux 13, nand 6, nor 8, norb 8, oai 1),
     left 1104, 87 groups of them still full
   registers within 150 um of a full group: 5588 of 6249
   PASS spare_report
   flagged nets 1, flagged, not listed 0
   PASS coupling_check
   PASS em_report
   nets: 29342 at the start, 29405 after the change, 63 new, 0 removed, 147 with changed wiring
   layers changed (the change's masks): Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   wire of the new nets: 11949.4 um; wire added over all nets: 13700.2 um
   PASS eco_report
