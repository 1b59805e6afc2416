Gap at 8.0 ns
=============

This run measures how far the RTL of release 1.5 (last changed at ``35fff52``) stands from a vector clock of 8.0 ns,
before any measure for the faster grade. The functional SDC takes the vector clock's period from one variable,
8.0 ns unless the environment gives ``VEC_PERIOD``, and every bound that follows the vector clock (the two crossing
bounds, the reset bound and the ``reg_req`` bound of 10 ns plus one period) is written in it. ``design.json`` gives
``vec_clk`` a period and target of 8.0 ns. The flow ran from synthesis through placement, the clock tree, the control
trees, the scan order and the post-tree repair (``make clock-tree``, 4 threads) on the floorplan of release 1.5, with
scan flops, clock gates, the long-life derates (1.113 late on cells, 1.05 on nets, 0.95 early), 0.25 ns of setup
uncertainty and OCV in. The chains are stitched afresh (no chain list), since the new registers of the FAIL_MASK and
bridge changes join them.

Two flow changes were needed to reach the tree at all; both are in the flow since commit ``20f6a71``: gate copies
span at most 300 um (three registers of one copy lay 940 um apart in the strip between the timing-set SRAMs), and
the scan mode tree may take 5 levels for its new fourth pin, the FAIL_MASK write strobe gate.

What was run: ``make clock-tree``, then ``make path-classes`` on ``12_timing_repair`` with the global route's
estimate, the parasitics that the stage repairs on (``PATH_PARASITICS=global_routing``), and again with the
placement estimate. Not run: detailed routing and any sign-off item; the figures are the flow's estimates.

Result
------

Synthesis gave 17,979 cells (17,884 in release 1.5 at 8.5 ns). The placed block holds 28,859 components, the eight
SRAMs and the spare cells with their ties among them. The post-tree repair started at -1.127 ns and ended at
-0.002 ns (``repair_after.rpt``); the vector clock's sinks have 1.410 to 1.799 ns of latency (spread 0.390 ns).

Worst setup path of each class at slow, global-route estimate, in ns. Launch is the late clock arrival at the
launching register, capture the early arrival at the capturing one without the period. The last figure column is
the slack of the same class with the placement estimate. ``flow/scripts/path_classes.tcl`` wrote the summary and
the full paths, each stage and both clock paths, which are kept in ``runs/141_path_classes.txt``.

==============================  ========  ========  ========  ========  =========  ====================
class                           slack     arrival   launch    capture   placement  start and end
==============================  ========  ========  ========  ========  =========  ====================
strobe_port_to_compare          2.034     6.692     -         1.377     1.535      ``strobe_data[0] -> u_compare.strobe_q[0]$_DFF_PN0_/D``
compare_to_v                    0.498     8.372     1.623     1.406     0.128      ``u_compare.head_valid$_DFFE_PN0P_/Q -> u_sequencer.v_word[24]$_DFFE_PN0P_/D``
decision_to_v                   -0.044    8.823     1.719     1.397     -0.858     ``u_sequencer.v_word[42]$_DFFE_PN0P_/Q -> u_sequencer.v_word[49]$_DFFE_PN0P_/D``
decision_to_prefetch_address    0.165     8.851     1.719     1.409     -0.289     ``u_sequencer.v_word[42]$_DFFE_PN0P_/Q -> u_prefetch.consume_pointer[9]$_DFF_PN0_/D``
decision_to_replay_address      0.008     8.864     1.719     1.384     -0.244     ``u_sequencer.v_word[42]$_DFFE_PN0P_/Q -> u_replay.next_address[6]$_DFFE_PN0P_/D``
replay_dout_to_sequencer        0.663     8.286     1.546     1.399     0.474      ``u_replay.u_sram.u_macro/A_DOUT[58] -> u_sequencer.v_word[58]$_DFFE_PN0P_/D``
prefetch_dout_to_registers      0.073     9.016     1.686     1.416     0.072      ``u_prefetch.u_sram_pins.u_macro/B_DOUT[15] -> u_prefetch.d_word[15]$_DFF_PN0_/D``
capture_dout_to_registers       0.078     8.902     1.573     1.328     0.075      ``u_capture.u_sram.u_macro/B_DOUT[16] -> u_capture.dout[16]$_DFF_PN0_/D``
timing_set_dout_to_formatter    0.893     7.872     1.535     1.349     0.885      ``u_formatter.u_sram_2.u_macro/A_DOUT[21] -> u_formatter.g_dout[2].dout[21]$_DFF_PN0_/D``
formatter_to_deskew             1.377     7.536     1.662     1.433     0.910      ``u_formatter.g_dout[1].dout[32]$_DFF_PN0_/Q -> u_formatter.g_lane_pair[1].lanes[41]$_DFF_PN0_/D``
edge_code_ports                 2.850     2.959     1.629     -         2.634      ``u_formatter.g_output[7].lane[22]$_DFF_PN0_/Q -> edge_code[246]``
fill_input_ports                2.483     6.184     -         1.381     2.386      ``fill_data[4] -> u_fill.held_data[4]$_DFF_PN0_/D``
fill_ready_port                 2.041     3.344     1.685     -         1.394      ``u_fill.fill_ready$_DFF_PN0_/Q -> fill_ready``
register_read_back              1.505     6.135     0.858     0.000     1.604      ``u_reg_bridge.bus_addr[1]$_DFF_P_/Q -> u_regs.bus_read_data[2]$_DFFE_PN0P_/D``
clock_gate_enables              0.652     8.217     1.719     1.122     0.092      ``u_sequencer.v_word[42]$_DFFE_PN0P_/Q -> clock_gate_copy_u_prefetch_u_q1_gate_u_cell_5/GATE``
sram_inputs                     0.511     8.597     1.719     1.302     -0.129     ``u_sequencer.v_word[42]$_DFFE_PN0P_/Q -> u_replay.u_sram.u_macro/A_REN``
all_vec_clk                     -0.044    8.823     1.719     1.397     -0.858     ``u_sequencer.v_word[42]$_DFFE_PN0P_/Q -> u_sequencer.v_word[49]$_DFFE_PN0P_/D``
==============================  ========  ========  ========  ========  =========  ====================

Reading
-------

- The decision loop (``decision_to_v``, ``decision_to_replay_address``, ``decision_to_prefetch_address``) is the
  worst class at -0.044, +0.008 and +0.165 ns. All three start at ``u_sequencer.v_word[42]``, and on all three the
  first stage after the register is ``hold_sram11611``, a ``dlygate4sd3_1`` of 0.685 ns, which the post-tree repair
  put at the first load behind the register to meet the hold of a replay SRAM input. Without it the three stand at
  about +0.64, +0.69 and +0.85 ns. The rest of the loop is 21 to 24 gates, about 6.0 ns, and its last stage into
  ``v_word[49]`` drives 165 fF of wire.
- The launching ``v_word`` registers hang 11 levels deep on the decision tap (1.719 ns), 0.3 ns later than the
  capturing ``next_address`` and ``consume_pointer`` registers after derates (1.38 to 1.41 ns).
- The SRAM read-data classes into registers at the pins are next: prefetch ``B_DOUT`` to ``d_word`` +0.073 ns and
  capture ``B_DOUT`` to ``dout`` +0.078 ns. The two-port macros' clock to DOUT is 7.330 ns with the derate, and the
  macro pin hangs on its own leaf under the same branch buffer as its DOUT registers (launch 1.686, capture
  1.416 ns, the difference being the derates below the branch less 0.249 ns of reconvergence credit). The scan
  flop's setup is 0.326 ns. The replay DOUT through the sequencer's multiplexers into ``V`` has +0.663 ns, and the
  timing-set DOUT into the formatter +0.893 ns.
- Clock gate enables: +0.652 ns (``v_word[42]`` to a prefetch queue gate). Edge codes: +2.850 ns against the 3.4 ns
  budget from the mean arrival. Strobe inputs: +2.034 ns. Fill: +2.483 ns in, +2.041 ns out. Register read-back in
  ``vec_clk`` (``u_regs`` into ``bus_read_data``): above +1.5 ns; the worst path into ``bus_read_data`` is the
  crossing bound from ``bus_addr`` at +1.505 ns.
- The placement estimate reads the decision loop 0.4 to 0.8 ns worse than the global route estimate on the same
  database, on the wire of the long nets; the stages repair on the global route estimate.
