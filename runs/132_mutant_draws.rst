Mutant draws on release 1.4
===========================

This run measures the testbench of release 1.4 (commit ``ecaeb41``, whose ``tb/``, ``model/``, RTL and
``design.json`` are those of tag ``v1.4``) against seven draws of the sign-off's mutant check: the sign-off's
own draw and six further draws. Each draw ran alone on two cores, all seven side by side::

   signoff run signoff/batiste_fmt.toml --only mutants -j 2 --out DIR
   signoff run signoff/batiste_fmt.toml --only mutants -j 2 --seed N --out DIR     (N = 1 to 6)

Each draw has 30 mutants over all modules and 20 more in control logic. A mutant that a proof shows to change
no output, or that the rule sets aside, is replaced by another, so the counts are always out of 30 and 20.

=============  ===========  ==============  ==========  ==============  =========
draw           all modules  control logic   survivors   verdict         time
=============  ===========  ==============  ==========  ==============  =========
sign-off       27 of 30     19 of 20        4           pass            295 s
seed 1         27 of 30     17 of 20        6           pass            380 s
seed 2         27 of 30     13 of 20        10          fail (control)  489 s
seed 3         24 of 30     18 of 20        8           fail (all)      432 s
seed 4         24 of 30     18 of 20        8           fail (all)      358 s
seed 5         27 of 30     19 of 20        4           pass            349 s
seed 6         27 of 30     14 of 20        9           pass            454 s
=============  ===========  ==============  ==========  ==============  =========

The bars are 26 of 30 and 14 of 20. Three of the six further draws fall below one of them, and seed 6 meets
the control bar exactly. The 49 survivors are 48 different mutants. Their modules:

=========================  ====================================================================================
module                     survivors (draw and number)
=========================  ====================================================================================
sequencer                  seed 1: 3, 20, 90. seed 2: 91, 95, 110. seed 3: 18, 94. seed 4: 16, 17.
                           seed 5: 31, 99. seed 6: 96, 108
register bridge, its       sign-off: 2, 8. seed 1: 2, 94. seed 2: 12, 14, 106. seed 3: 14. seed 4: 92, 101.
reset synchronizers and    seed 5: 14. seed 6: 11, 107
reset crossings
register file              seed 2: 104. seed 3: 29, 100. seed 4: 2, 30. seed 6: 91
formatter and its SRAMs    sign-off: 1. seed 2: 24, 98. seed 3: 26. seed 4: 9. seed 5: 20
prefetch                   sign-off: 105. seed 1: 102. seed 2: 99. seed 3: 7. seed 6: 28
compare unit               seed 3: 10 (the clock pin of one in-flight entry's clock gate). seed 6: 23, 94, 109
capture log                seed 4: 10
=========================  ====================================================================================

Seed 3's mutant 14 and seed 2's mutant 12 are the same (``u_vec_side_reset_sync.held`` never reset). The four
survivors of the sign-off's draw are those of run 107, which the verification notes answer by proof or reason.

Survivors
---------

The lines of each draw's ``mutants/mutants.csv`` (number, draw, verdict, run, change) that show a survivor:

Sign-off draw
~~~~~~~~~~~~~

::

   1,all,survived,,rtl/fmt_formatter.sv:193: u_formatter.g_dout[3].dout is never reset
   2,all,survived,,rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_vec_side_reset_sync.meta is never reset
   8,all,survived,,rtl/fmt_reset_cross.sv:41: u_reg_bridge.u_reg_reset_cross.target_cleared_n stuck at 0
   105,control,survived,,"rtl/fmt_prefetch.sv:130: bit 8 of 'available_base - 10'd1' stuck at 0 in 'if (debt_step && !ctrl_start) available_base = available_base - 10'd1;', in the logic of u_prefetch.available_base (Yosys's $mux, pin B, bit 8 of 10)"

Seed 1
~~~~~~

::

   2,all,survived,,"rtl/fmt_reg_bridge.sv:95: 'port_state == PORT_WAIT' stuck at 1 in '~reg_clear & (port_state == PORT_WAIT)', in the logic of u_reg_bridge.read_done"
   3,all,survived,,"rtl/fmt_sequencer.sv:632: u_sequencer.v_address[15] inverted in 'if (match_opening) begin', in the logic of u_sequencer.m_start (Yosys's $mux, pin B, bit 15 of 24)"
   20,all,survived,,"rtl/fmt_sequencer.sv:791: u_sequencer.g_loop_head[2].head1[57] stuck at 0 (Yosys's $aldff, pin Q, bit 57 of 64)"
   90,control,survived,,"rtl/fmt_sequencer.sv:632: u_sequencer.match_opening stuck at 0 as the condition of 'if (match_opening) begin', in the logic of u_sequencer.m_start"
   94,control,survived,,"rtl/fmt_reg_bridge.sv:195: '~vec_clear & (bus_state == BUS_WAIT)' stuck at 1, in the logic of u_reg_bridge.bus_done"
   102,control,survived,,"rtl/fmt_prefetch.sv:163: bit 0 of a constant inverted in 'if (ctrl_flush) read_enable = 1'b0;', in the logic of u_prefetch.u_sram_instr.read_enable"

Seed 2
~~~~~~

::

   12,all,survived,,rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_vec_side_reset_sync.held is never reset
   14,all,survived,,"rtl/fmt_reset_cross.sv:23: u_reg_bridge.u_reg_reset_cross.source_released stuck at 1 in 'source_released <= 1'b1;', in the logic of u_reg_bridge.u_reg_reset_cross.source_released"
   24,all,survived,,rtl/fmt_formatter.sv:193: u_formatter.g_dout[2].dout is never reset
   91,control,survived,,"rtl/fmt_sequencer.sv:624: u_sequencer.start stuck at 1 as the condition of 'end else if (start) begin', in the logic of u_sequencer.m_start"
   95,control,survived,,"rtl/fmt_sequencer.sv:422: the case match for 'PLAN_ITER: distance_base = match_opening ? v_distance : 9'(frontier[8:0] - m_start[8:0]);' stuck at 0, in the logic of u_sequencer.distance_base"
   98,control,survived,,"rtl/fmt_sram_1p64x64.sv:15: '~write_enable' stuck at 1, in the logic of u_formatter.u_sram_2.read_enable"
   99,control,survived,,rtl/fmt_prefetch.sv:91: u_prefetch.all_read stuck at 1
   104,control,survived,,"rtl/fmt_regs.sv:88: 'state == STATE_IDLE' stuck at 1, in the logic of u_regs.request"
   106,control,survived,,rtl/fmt_reset_cross.sv:41: u_reg_bridge.u_reg_reset_cross.target_cleared_n is never reset
   110,control,survived,,rtl/fmt_sequencer.sv:481: u_sequencer.v_distance is never reset

Seed 3
~~~~~~

::

   7,all,survived,,"rtl/fmt_prefetch.sv:157: u_prefetch.available_base[8] inverted in 'available_base != 10'd0', in the logic of u_prefetch.reach_next (Yosys's $reduce_bool, pin A, bit 8 of 10)"
   10,all,survived,,rtl/fmt_clock_gate.sv:9: u_compare.g_entry[0].u_gate.clk inverted at pin CLK of u_compare.g_entry[8].u_gate.u_cell
   14,all,survived,,rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_vec_side_reset_sync.held is never reset
   18,all,survived,,"rtl/fmt_sequencer.sv:452: u_sequencer.match_now stuck at 0 in '~match_now', in the logic of u_sequencer.ring_read_head"
   26,all,survived,,"rtl/fmt_formatter.sv:339: 'issue_valid | valid_e2 | valid_e3' stuck at 0, in the logic of u_formatter.formatter_busy"
   29,all,survived,,"rtl/fmt_regs.sv:145: u_regs.tset_start stuck at 1 in 'tset_start | capture_start', in the logic of u_regs.u_window_gate.enable"
   94,control,survived,,"rtl/fmt_sequencer.sv:531: bit 14 of the value after 'else if (advance) frontier <= frontier + 24'd1;' stuck at 0 in 'if (jump_pending) frontier <= frontier + {8'd0, jump_length};', in the logic of u_sequencer.frontier (Yosys's $mux, pin A, bit 14 of 24)"
   100,control,survived,,"rtl/fmt_regs.sv:145: u_regs.capture_start inverted in 'tset_start | capture_start', in the logic of u_regs.u_window_gate.enable"

Seed 4
~~~~~~

::

   2,all,survived,,"rtl/fmt_regs.sv:145: u_regs.tset_start inverted in 'tset_start | capture_start', in the logic of u_regs.u_window_gate.enable"
   9,all,survived,,"rtl/fmt_sram_1p64x64.sv:15: u_formatter.u_sram_0.write_enable stuck at 0 in '~write_enable', in the logic of u_formatter.u_sram_0.read_enable"
   10,all,survived,,"rtl/fmt_capture.sv:26: '~ctrl_start' stuck at 1, in the logic of u_capture.log_write"
   16,all,survived,,rtl/fmt_sequencer.sv:608: u_sequencer.m_active is never reset
   17,all,survived,,"rtl/fmt_sequencer.sv:481: u_sequencer.v_address[11] stuck at 0 (Yosys's $aldff, pin Q, bit 11 of 24)"
   30,all,survived,,"rtl/fmt_regs.sv:105: '~bus_write' stuck at 1, in the logic of u_regs.capture_start"
   92,control,survived,,"rtl/fmt_reg_bridge.sv:95: '~reg_clear & (port_state == PORT_WAIT) & ack_seen' stuck at 1, in the logic of u_reg_bridge.read_done"
   101,control,survived,,rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_reg_side_reset_sync.meta stuck at 1

Seed 5
~~~~~~

::

   14,all,survived,,rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_reg_side_reset_sync.meta is never reset
   20,all,survived,,"rtl/fmt_formatter.sv:84: 'tset_pin[2:1] == k' stuck at 1 in 'access & (tset_pin[2:1] == k)', in the logic of u_formatter.sram_enable"
   31,all,survived,,"rtl/fmt_sequencer.sv:269: u_sequencer.v_operand[6] stuck at 0 in 'match_opening ? v_operand : m_passes', in the logic of u_sequencer.m_passes_eff (Yosys's $mux, pin B, bit 6 of 16)"
   99,control,survived,,"rtl/fmt_sequencer.sv:726: u_sequencer.loop_open stuck at 1 in 'issue_now & loop_open', in the logic of u_sequencer.head1_capture"

Seed 6
~~~~~~

::

   11,all,survived,,rtl/fmt_reset_cross.sv:41: u_reg_bridge.u_vec_reset_cross.target_cleared_n is never reset
   23,all,survived,,rtl/fmt_compare.sv:116: u_compare.g_entry[40].stored is never reset
   28,all,survived,,"rtl/fmt_prefetch.sv:157: u_prefetch.available_base[2] inverted in 'available_base != 10'd0', in the logic of u_prefetch.reach_next (Yosys's $reduce_bool, pin A, bit 2 of 10)"
   91,control,survived,,"rtl/fmt_regs.sv:204: u_regs.engine_running stuck at 0 in 'engine_running | formatter_busy', in the logic of u_regs.tset_refused"
   94,control,survived,,"rtl/fmt_compare.sv:232: u_compare.fails[63] stuck at 0 in 'else if (result_valid && result_mask[pin] && fails[pin] != 16'hFFFF) fails[pin] <= fails[pin] + 16'd1;', in the logic of u_compare.fails (Yosys's $mux, pin A, bit 15 of 16)"
   96,control,survived,,"rtl/fmt_sequencer.sv:632: u_sequencer.match_opening inverted as the condition of 'if (match_opening) begin', in the logic of u_sequencer.m_start"
   107,control,survived,,rtl/fmt_sync.sv:11: u_reg_bridge.u_reg_reset_cross.u_view.meta is never reset
   108,control,survived,,rtl/fmt_sequencer.sv:481: u_sequencer.v_match_repeat is never reset
   109,control,survived,,"rtl/fmt_compare.sv:231: bit 10 of the value after 'else if (result_valid && result_mask[pin] && fails[pin] != 16'hFFFF) fails[pin] <= fails[pin] + 16'd1;' stuck at 0 in 'else if (ctrl_start) fails[pin] <= 16'd0;', in the logic of u_compare.fails (Yosys's $mux, pin A, bit 10 of 16)"


What was not run
----------------

The draws ran on the RTL alone, as the sign-off's mutant check does. How each survivor is answered, by a new
test, a proof or a reason, is in the verification notes, section Surviving mutants, and the draws of the grown
testbench are in the record of the release sign-off of release 1.4.1.
