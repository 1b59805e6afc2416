Sign-off of release 1.5
=======================

This run is ``make signoff`` on a fresh clone of ``2aba6eb``, with an empty home folder. ``make signoff``
built the routed block of release 1.3 again from its commit ``4d21afe`` and checked its DEF against the
checksum of run 126 (``18_hold_eco.def: OK``), made the FAIL_MASK change on it and checked the result against
the checksum of release 1.4's sign-off, run 129 (``19_metal_eco.def: OK``), made the bridge change on that and
the GDS, synthesized the new RTL as the equivalence reference, then ran the whole sign-off and the project's own
checks, and took 22.1 minutes. The figures in ``runs/signoff.csv`` had been recorded from the working build of
run 137 (``--record``). Later commits change only documents and run records.

A first clean run of ``c7d0c12``, before the last mutant jobs, the sweep dropped after one pulse of the bridge
check and the last documents, gave the same verdict, the same DEF and the same figures, apart from the time of
the simulations.

::

   PASS  lock, design, size, structure, bench, crossings, placement, grid, antenna, equiv, parasitics,
         corners, electrical, slack, coverage, frozen, clocks, exceptions, constrained, sdc, power, routing,
         macros, rtl, lvs, ir, gatesim, drc, mutants, goals, record
   N/A   rebuilt, levels, faults
   SIGNOFF PASS batiste_fmt: 31 passed; not applicable: rebuilt, levels, faults

The own checks that followed passed: the scan shift simulation, the four-state reset simulation, utilization
(57.88%), insertion delay and skew (1.567 to 1.938 ns, 0.371 ns), the clock routing rule (0 pieces), the spare
report, the coupling check (1 flagged net, listed), the current density report, the change report and the
bridge check::

   PASS bridge-double-reset: 1981448 cases

On the same build ``make check-faults`` saw every own check fail on its broken input, the bridge check on the
bridge of release 1.4 and the checksum of release 1.4 on a moved coordinate among them (96 s), and
``make frozen-fault`` saw the ``frozen`` item fail on two swapped scan links and on a moved filler.

The DEF of the change is byte for byte that of the working build of run 137 (SHA-256 ``9471edc7...``), on whose
GDS the kit's extra rules ran (run 140). The ``frozen`` item compares the final layout with the rebuilt block of
release 1.4::

   frozen base_layers 0 changes, logic 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes,
          outline 0 changes, layer/TopVia1, TopMetal1, TopVia2, TopMetal2 0 changes each
   note: logic: frozen.except allows 122 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 65

The 122 changes are the four spare registers of the change and the 118 registers of the bridge whose inputs it
joins, which the configuration lists under ``except``. ``equiv`` proves the netlist equal to the synthesis of
the new RTL and ``rtl`` to the RTL, and ``gatesim`` ran the twelve runs of the bench on the synthesized and
the final netlists.

Against release 1.4.1
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 135 (release 1.4.1)
     - run 138 (release 1.5)
   * - cells placed besides the spares, fillers aside
     - 27,088
     - 27,088
   * - clock tree buffers / gate copies / control tree buffers / tie cells / placement and repair buffers / hold cells
     - 1,322 / 761 / 2,180 / 291 / 3,743 and 872 / 466 and 244
     - the same
   * - spare cells left / in use / tie cells of the spares alone
     - 1,104 / 63 / 318, 87 groups still full
     - 1,074 / 93 / 318, 82 groups still full
   * - spares used by the bridge change, by kind
     -
     - 4 registers, 4 muxes, 9 NAND2, 7 NOR2, 4 inverters, 1 O21AI, 1 A21OI
   * - synthesis cells
     - 17,810
     - 17,884
   * - workload power at typical / clock tree cells and gates / registers / combinational / SRAMs
     - 41.01 / 10.5 / 13.7 / 3.2 / 13.6 mW
     - 41.09 / 10.5 / 13.7 / 3.2 / 13.6 mW
   * - setup slack, func, slow / typ / fast (ns)
     - +0.247 / +2.585 / +3.131
     - +0.247 / +2.585 / +3.133
   * - hold slack, func, slow / typ / fast (ns)
     - +0.177 / +0.094 / +0.044
     - +0.177 / +0.094 / +0.044
   * - through the bridge change's nets: worst setup at slow / hold at slow, typ, fast (ns)
     -
     - +4.447 / +0.574, +0.339, +0.197
   * - shift, setup at slow / hold at fast (ns)
     - +27.301 / +0.044
     - +26.397 / +0.044 (``reg_req`` into the held bus's clock gates, through the accept term)
   * - insertion and skew, own check at slow with the derate
     - 1.567 to 1.938 ns, 0.371 ns
     - 1.567 to 1.938 ns, 0.371 ns
   * - sign-off clock skew / port skew
     - 0.242 / 0.096 ns
     - 0.242 / 0.096 ns
   * - static IR drop, VDD / VSS
     - 0.041% / 0.048%
     - 0.041% / 0.048%
   * - nets ahead of reset pins flagged for coupling (own check)
     - 1, listed (``control_tree_vec_reset_top_net``, 0.67)
     - the same, with the four new reset pins on the bridge's own reset net
   * - worst current density, grid / trees, of the limit (own report, fast corner)
     - 30.9% / 10.0%
     - 30.9% / 10.0%
   * - wire length
     - 2.850 m
     - 2.855 m, 5.3 mm added, 3.3 mm of it on the 30 new nets
   * - layers changed against the start
     - Metal1 to Metal5 and Via1 to Via4 against release 1.3
     - Metal1 to Metal5 and Via1 to Via4 against release 1.4, on 65 nets; TopVia1 to TopMetal2 unchanged
   * - spares: worst register distance to a full group / area share
     - 279.5 um / 2.95%
     - 300.6 um (``u_reg_bridge.u_reg_side_reset_sync.meta``) / 2.95%
   * - coverage, mutants all / control
     - 99.086 / 99.095%, 27 of 30 / 19 of 20
     - 99.103 / 99.115%, 27 of 30 / 19 of 20
   * - twelve runs on the RTL (sign-off's figure)
     - 9.3 s
     - 7.6 s

Every slack figure of the block is that of release 1.4, since the bridge change lies off its critical paths. Its
own paths have over 4.4 ns of setup at slow, and its worst hold, +0.197 ns at fast, is the wire between the two
flops of the new synchronizer. The shift mode's setup falls by 0.9 ns, still 26.4 ns in the 40 ns period,
because ``reg_req`` now reaches the clock gates of the held bus through the accept term.

Worst paths
-----------

The five worst setup and hold paths of the functional mode at each corner, one per end point, from the
sign-off's timing reports (ns)::

   slow  setup   +0.247  u_regs.state[0]$_DFFE_PN0P_  ->  u_regs.bus_read_data[2]$_DFFE_PN0P_
   slow  setup   +0.268  u_sequencer.v_word[5]$_DFFE_PN0P_  ->  u_sequencer.v_word[23]$_DFFE_PN0P_
   slow  setup   +0.272  u_sequencer.v_word[60]$_DFFE_PN0P_  ->  u_replay.next_address[7]$_DFFE_PN0P_
   slow  setup   +0.274  u_sequencer.v_word[60]$_DFFE_PN0P_  ->  u_sequencer.v_word[34]$_DFFE_PN0P_
   slow  setup   +0.274  u_sequencer.v_word[60]$_DFFE_PN0P_  ->  u_prefetch.consume_pointer[6]$_DFF_PN0_
   slow  hold    +0.177  fill_data[33]  ->  u_fill.held_data[33]$_DFF_PN0_
   slow  hold    +0.208  u_fill.held_data[15]$_DFF_PN0_  ->  u_prefetch.u_sram_pins.u_macro
   slow  hold    +0.209  u_compare.result_address[16]$_DFF_PN0_  ->  u_capture.u_sram.u_macro
   slow  hold    +0.211  fill_data[35]  ->  u_fill.held_data[35]$_DFF_PN0_
   slow  hold    +0.216  reg_addr[10]  ->  u_reg_bridge.bus_addr[10]$_DFF_P_
   typ   setup   +2.585  strobe_data[2]  ->  u_compare.strobe_q[2]$_DFF_PN0_
   typ   setup   +2.594  strobe_data[3]  ->  u_compare.strobe_q[3]$_DFF_PN0_
   typ   setup   +2.925  strobe_data[14]  ->  u_compare.strobe_q[14]$_DFF_PN0_
   typ   setup   +2.965  strobe_data[4]  ->  u_compare.strobe_q[4]$_DFF_PN0_
   typ   setup   +3.092  strobe_data[0]  ->  u_compare.strobe_q[0]$_DFF_PN0_
   typ   hold    +0.094  fill_data[33]  ->  u_fill.held_data[33]$_DFF_PN0_
   typ   hold    +0.107  reg_addr[10]  ->  u_reg_bridge.bus_addr[10]$_DFF_P_
   typ   hold    +0.110  u_compare.result_address[16]$_DFF_PN0_  ->  u_capture.u_sram.u_macro
   typ   hold    +0.111  u_prefetch.fetch_pointer[0]$_DFF_PN0_  ->  u_prefetch.u_sram_instr.u_macro
   typ   hold    +0.114  fill_data[40]  ->  u_fill.held_data[40]$_DFF_PN0_
   fast  setup   +3.133  strobe_data[2]  ->  u_compare.strobe_q[2]$_DFF_PN0_
   fast  setup   +3.147  strobe_data[3]  ->  u_compare.strobe_q[3]$_DFF_PN0_
   fast  setup   +3.344  strobe_data[14]  ->  u_compare.strobe_q[14]$_DFF_PN0_
   fast  setup   +3.356  strobe_data[4]  ->  u_compare.strobe_q[4]$_DFF_PN0_
   fast  setup   +3.424  strobe_data[0]  ->  u_compare.strobe_q[0]$_DFF_PN0_
   fast  hold    +0.044  reg_addr[10]  ->  u_reg_bridge.bus_addr[10]$_DFF_P_
   fast  hold    +0.047  u_compare.result_address[15]$_DFF_PN0_  ->  u_capture.u_sram.u_macro
   fast  hold    +0.047  u_fill.write_pointer[3]$_DFF_PN0_  ->  u_prefetch.u_sram_instr.u_macro
   fast  hold    +0.047  u_fill.write_pointer[4]$_DFF_PN0_  ->  u_prefetch.u_sram_pins.u_macro
   fast  hold    +0.047  fill_data[40]  ->  u_fill.held_data[40]$_DFF_PN0_

Paths through the change
------------------------

``make eco-paths`` times every path through the change's 30 nets at each corner with the parasitics of this run,
57 at each corner, and no path through them comes near the block's worst::

   slow   setup     4.447  u_reg_bridge.u_reg_reset_cross.u_view.q$_DFF_PN0_/Q u_reg_bridge.bus_request$_SDFF_PP0_/D
   slow   setup     5.011  u_reg_bridge.u_reg_reset_cross.u_view.q$_DFF_PN0_/Q spare_g12_flop_0/D
   slow   hold      0.574  spare_g81_flop_0/Q                             spare_g8_flop_0/D
   typ    setup     6.059
   typ    hold      0.339  spare_g81_flop_0/Q                             spare_g8_flop_0/D
   fast   setup     6.928
   fast   hold      0.197  spare_g81_flop_0/Q                             spare_g8_flop_0/D
   fast   hold      0.274  u_reg_bridge.u_request_sync.q$_DFF_PN0_/Q      spare_g2_flop_0/D

The slowest transition on a new net is 0.589 ns at slow (``eco_bridge_served_pending``), against the limit of
1.0 ns.

CI
--

``.ci/run`` on a fresh clone of ``2aba6eb``, started with an empty environment apart from ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, passed in 250 s (4.2 minutes), beside this run, and on a fresh clone
of ``4a7ef69``, after the last run records, in 289 s.

Not run
-------

- The hand-off views are run 139 and the kit's extra DRC rules run 140.
- ``make mutant-proofs`` is outside the sign-off; its bridge jobs ran on this RTL in run 136.
- The project's own equivalence run was not run on the netlist of the change.
