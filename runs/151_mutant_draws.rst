Mutant draws on release 2.0
===========================

This run measures the testbench against the six further draws of the sign-off's mutant check (seeds 1 to 6) on
the RTL of release 2.0, which release 1.4.1 last drew on the RTL of release 1.4 (runs 132 to 134). Release 1.5
changed the register bridge and its reset crossing, so the draws now hold other mutants there and some draws are
numbered differently. We ran them first with the testbench of release 2.0, on ``ee7259d``, whose RTL, ``tb/``,
``model/``, ``design.json`` and ``signoff/`` are those of release 2.0 (``95db349``), then answered each survivor,
and ran all seven draws again with the grown testbench of release 2.0.1 (``caada6d``). Each draw ran on two
cores, the six seeded ones side by side and the sign-off's own draw after them::

   signoff run signoff/batiste_fmt.toml --only mutants -j 2 --seed N --out DIR     (N = 1 to 6)
   signoff run signoff/batiste_fmt.toml --only mutants -j 2 --out DIR

Each draw has 30 mutants over all modules and 20 more in control logic. A mutant that a proof shows to change no
output, or that the rule sets aside, is replaced by another, so the counts are always out of 30 and 20.

Draws with the bench of release 2.0
-----------------------------------

=============  ===========  ==============  ==========  ==============  =========
draw           all modules  control logic   survivors   verdict         time
=============  ===========  ==============  ==========  ==============  =========
seed 1         28 of 30     17 of 20        5           pass            395 s
seed 2         29 of 30     15 of 20        6           pass            454 s
seed 3         25 of 30     18 of 20        7           fail (all)      464 s
seed 4         24 of 30     19 of 20        7           fail (all)      381 s
seed 5         28 of 30     19 of 20        3           pass            304 s
seed 6         28 of 30     17 of 20        5           pass            396 s
=============  ===========  ==============  ==========  ==============  =========

The bars are 26 of 30 and 14 of 20, and seeds 3 and 4 fall below the first. The 33 survivors are 33 different
mutants:

=========================  ====================================================================================
module                     survivors (draw and number)
=========================  ====================================================================================
sequencer                  seed 1: 3, 90. seed 2: 92, 96. seed 4: 16. seed 5: 99. seed 6: 96, 109
register bridge, its       seed 1: 2, 94. seed 2: 107. seed 3: 14, 104. seed 4: 11, 101. seed 5: 13.
reset synchronizers and    seed 6: 11, 108
reset crossings
register file              seed 2: 105. seed 3: 29, 101. seed 4: 2, 30
formatter and its SRAMs    seed 2: 24, 99. seed 3: 26. seed 4: 9. seed 5: 21
prefetch                   seed 1: 102. seed 3: 7
compare unit               seed 3: 10 (the clock pin of one in-flight entry's clock gate). seed 6: 23
capture log                seed 4: 10
=========================  ====================================================================================

The lines of each draw's ``mutants/mutants.csv`` (number, draw, verdict, run, change) that show a survivor::

   seed 1: 2,all,survived,,"rtl/fmt_reg_bridge.sv:114: 'port_state == PORT_WAIT' stuck at 1 in '~reg_clear & (port_state == PORT_WAIT)', in the logic of u_reg_bridge.read_done"
   seed 1: 3,all,survived,,"rtl/fmt_sequencer.sv:632: u_sequencer.v_address[15] inverted in 'if (match_opening) begin', in the logic of u_sequencer.m_start (Yosys's $mux, pin B, bit 15 of 24)"
   seed 1: 90,control,survived,,"rtl/fmt_sequencer.sv:632: u_sequencer.match_opening stuck at 0 as the condition of 'if (match_opening) begin', in the logic of u_sequencer.m_start"
   seed 1: 94,control,survived,,"rtl/fmt_reg_bridge.sv:227: '~vec_clear & (bus_state == BUS_WAIT)' stuck at 1, in the logic of u_reg_bridge.bus_done"
   seed 1: 102,control,survived,,"rtl/fmt_prefetch.sv:163: bit 0 of a constant inverted in 'if (ctrl_flush) read_enable = 1'b0;', in the logic of u_prefetch.u_sram_instr.read_enable"
   seed 2: 24,all,survived,,rtl/fmt_formatter.sv:193: u_formatter.g_dout[2].dout is never reset
   seed 2: 92,control,survived,,"rtl/fmt_sequencer.sv:624: u_sequencer.start stuck at 1 as the condition of 'end else if (start) begin', in the logic of u_sequencer.m_start"
   seed 2: 96,control,survived,,"rtl/fmt_sequencer.sv:422: the case match for 'PLAN_ITER: distance_base = match_opening ? v_distance : 9'(frontier[8:0] - m_start[8:0]);' stuck at 0, in the logic of u_sequencer.distance_base"
   seed 2: 99,control,survived,,"rtl/fmt_sram_1p64x64.sv:15: '~write_enable' stuck at 1, in the logic of u_formatter.u_sram_2.read_enable"
   seed 2: 105,control,survived,,"rtl/fmt_regs.sv:88: 'state == STATE_IDLE' stuck at 1, in the logic of u_regs.request"
   seed 2: 107,control,survived,,rtl/fmt_reset_cross.sv:45: u_reg_bridge.u_reg_reset_cross.target_cleared_n is never reset
   seed 3: 7,all,survived,,"rtl/fmt_prefetch.sv:157: u_prefetch.available_base[8] inverted in 'available_base != 10'd0', in the logic of u_prefetch.reach_next (Yosys's $reduce_bool, pin A, bit 8 of 10)"
   seed 3: 10,all,survived,,rtl/fmt_clock_gate.sv:9: u_compare.g_entry[0].u_gate.clk inverted at pin CLK of u_compare.g_entry[8].u_gate.u_cell
   seed 3: 14,all,survived,,"rtl/fmt_reset_cross.sv:26: '!echo' stuck at 1, in the logic of u_reg_bridge.u_reg_reset_cross.source_released"
   seed 3: 26,all,survived,,"rtl/fmt_formatter.sv:339: 'issue_valid | valid_e2 | valid_e3' stuck at 0, in the logic of u_formatter.formatter_busy"
   seed 3: 29,all,survived,,"rtl/fmt_regs.sv:145: u_regs.tset_start stuck at 1 in 'tset_start | capture_start', in the logic of u_regs.u_window_gate.enable"
   seed 3: 101,control,survived,,"rtl/fmt_regs.sv:145: u_regs.capture_start inverted in 'tset_start | capture_start', in the logic of u_regs.u_window_gate.enable"
   seed 3: 104,control,survived,,"rtl/fmt_reg_bridge.sv:166: bit 1 of the value after 'port_state <= PORT_IDLE;' stuck at 1, in the logic of u_reg_bridge.port_state (Yosys's $mux, pin Y, bit 1 of 2)"
   seed 4: 2,all,survived,,"rtl/fmt_regs.sv:145: u_regs.tset_start inverted in 'tset_start | capture_start', in the logic of u_regs.u_window_gate.enable"
   seed 4: 9,all,survived,,"rtl/fmt_sram_1p64x64.sv:15: u_formatter.u_sram_0.write_enable stuck at 0 in '~write_enable', in the logic of u_formatter.u_sram_0.read_enable"
   seed 4: 10,all,survived,,"rtl/fmt_capture.sv:26: '~ctrl_start' stuck at 1, in the logic of u_capture.log_write"
   seed 4: 11,all,survived,,rtl/fmt_sync.sv:11: u_reg_bridge.u_reg_req_sync.meta stuck at 0
   seed 4: 16,all,survived,,rtl/fmt_sequencer.sv:608: u_sequencer.m_active is never reset
   seed 4: 30,all,survived,,"rtl/fmt_regs.sv:105: '~bus_write' stuck at 1, in the logic of u_regs.capture_start"
   seed 4: 101,control,survived,,rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_reg_side_reset_sync.meta stuck at 1
   seed 5: 13,all,survived,,rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_reg_side_reset_sync.meta is never reset
   seed 5: 21,all,survived,,"rtl/fmt_formatter.sv:84: 'tset_pin[2:1] == k' stuck at 1 in 'access & (tset_pin[2:1] == k)', in the logic of u_formatter.sram_enable"
   seed 5: 99,control,survived,,"rtl/fmt_sequencer.sv:726: u_sequencer.loop_open stuck at 1 in 'issue_now & loop_open', in the logic of u_sequencer.head1_capture"
   seed 6: 11,all,survived,,rtl/fmt_reset_cross.sv:45: u_reg_bridge.u_vec_reset_cross.target_cleared_n is never reset
   seed 6: 23,all,survived,,rtl/fmt_compare.sv:116: u_compare.g_entry[40].stored is never reset
   seed 6: 96,control,survived,,"rtl/fmt_sequencer.sv:632: u_sequencer.match_opening inverted as the condition of 'if (match_opening) begin', in the logic of u_sequencer.m_start"
   seed 6: 108,control,survived,,rtl/fmt_sync.sv:11: u_reg_bridge.u_reg_reset_cross.u_view.meta is never reset
   seed 6: 109,control,survived,,rtl/fmt_sequencer.sv:481: u_sequencer.v_match_repeat is never reset

Against the draws of release 1.4
--------------------------------

Thirty of the survivors are mutants that survived the same seeds on the RTL of release 1.4 (run 133), with the
same change. Outside the bridge files the RTL lines are unchanged. Some numbers moved by one, and the bridge lines
moved with the bridge's new code (``fmt_reg_bridge.sv`` 95 to 114 and 195 to 227, ``fmt_reset_cross.sv`` 41 to
45):

==========  ==================================================================================================
draw        survivor now and in the draw on release 1.4
==========  ==================================================================================================
seed 1      2, 3, 90, 94, 102: the same numbers
seed 2      24: the same number. 92 (91), 96 (95), 99 (98), 105 (104), 107 (106)
seed 3      7, 10, 26, 29: the same numbers. 101 (100)
seed 4      2, 9, 10, 16, 30, 101: the same numbers
seed 5      99: the same number. 13 (14), 21 (20)
seed 6      11, 23, 96: the same numbers. 108 (107), 109 (108)
==========  ==================================================================================================

Three are new in these draws:

- Seed 3: 14 holds ``source_released`` of the register half's reset crossing without waiting for the echo. The
  crossing's hold term has taken ``source_allow`` since release 1.5, and ``fmt_reg_bridge.sv`` ties that input to 1
  in this instance, so the logic is that of seed 2: 14 of run 132 (``source_released`` stuck at 1 in its hold),
  which the jobs ``reg_source_flag_*`` already model.
- Seed 3: 104 sends the bridge's register half from ``PORT_DROP`` to ``PORT_DONE`` in place of ``PORT_IDLE``. Only
  a host that drops a request that a reset met reaches that exit, and coverage listed it as not reached.
- Seed 4: 11 holds the bridge's view of ``reg_req`` in ``vec_clk`` at 0, so ``served_pending`` forgets a strobed
  write one cycle after its strobe.

Of the 44 different survivors of run 132, the 10 that release 1.4.1 caught are caught again, by the same runs. Seed
2: 110 and seed 4: 92 are no longer drawn, and seed 3: 18 is now set aside by the rule as a read that no output
uses.

New checks
----------

Seed 3: 104 and seed 4: 11 change what the interface specification, section Resets meeting a request, fixes at
the ports, so each got a part at the end of ``test=reg_reset``, which also runs alone by its name:

- ``test=held_start`` holds a START that ``reg_ack`` has answered through a ``reg_rst_n`` pulse, at three points
  after the acknowledge. ``reg_ack`` must rise again, and the run of five vectors must stay the only one.
- ``test=dropped_request`` holds a read of DESKEW 3 that ``reg_rst_n`` met past the release, drops it at each of the
  first 16 falling ``reg_clk`` edges after the release unless ``reg_ack`` has risen, and then reads USER. The read
  of USER must be answered within 12 ``reg_clk`` cycles of its request or 24 of the release, with USER's value.

Both were built with the draw's own mutated RTL (``mutants/mutated.v`` and its companions, copied from the draw's
folder into this run's build folder, and the bench of ``caada6d``), chosen with ``+signoff_mutant``. With no mutant
every run passed. With the mutant only ``test=reg_reset`` failed, alone and within its run, at 8.0 ns and at 8.5 ns.
The first message of each:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - part
     - draw: mutant
     - first message
   * - ``test=dropped_request``
     - seed 3: 104
     - ``no reg_ack for a USER read raised after a read dropped 5 edges after reg_rst_n``
   * - ``test=held_start``
     - seed 4: 11
     - ``STATUS after a START held through reg_rst_n: 00000011, a second run started``

``test=dropped_request`` fails in 5 of its 16 cases on the mutant. On a scratch copy of the bench that printed the
bridge's state and took the ``reg_clk`` phase as a plusarg, the bridge left ``PORT_DROP`` with the next request
already waiting in 4 of the 16 cases, at each of the phases 0.2, 6.1, 11.9, 18.4 and 24.6 ns and at both
periods. The first read was dropped before ``reg_ack`` in 9 of the 16 cases each time, and the part passed.
``test=held_start`` passed at the phases 0.2, 11.9 and 24.6 ns at both periods.

::

   $ signoff run signoff/batiste_fmt.toml --only bench,coverage -j 1 --out DIR
   PASS  bench        16 of 16 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 110 s
         lines pass 99.359 % (at least 90), 775 of 780 covered
         branches pass 99.336 % (at least 90), 449 of 452 covered

Against release 2.0 (run 142) coverage rises from 773 to 775 lines and from 448 to 449 branches, since the exit of
``PORT_DROP`` (``fmt_reg_bridge.sv`` 165 and 166) is now reached. The places left are ``fmt_reg_bridge.sv:262``,
``fmt_regs.sv:130`` and ``fmt_sequencer.sv:552``. The twelve runs take 7.5 s in the sign-off's figure
``rtl_simulation_s``, against 8.0 s in run 142 and the limit of 40 s. Throughput and latency are unchanged at 1.000
vector per cycle and 5 cycles.

The gate-level check of the sign-off was not run. In its place the simulator ran ``test=reg_reset``,
``test=held_start`` and ``test=dropped_request`` on the synthesized and the final netlist of the release 2.0 build,
four-state from unknown values with the kit's cell and SRAM models, through ``tools/netlist_sim.sh`` at 8.0 ns, and
all six runs passed (``test=reg_reset`` in 4.7 s and 16.8 s).

Draws with the bench of release 2.0.1
-------------------------------------

=============  ====================  ====================  ========================
draw           bench of release 2.0  bench of 2.0.1        verdict
=============  ====================  ====================  ========================
sign-off       27 of 30, 19 of 20    27 of 30, 19 of 20    pass
seed 1         28 of 30, 17 of 20    28 of 30, 17 of 20    pass
seed 2         29 of 30, 15 of 20    29 of 30, 15 of 20    pass
seed 3         25 of 30, 18 of 20    25 of 30, 19 of 20    fail (all, 25 of 26)
seed 4         24 of 30, 19 of 20    25 of 30, 19 of 20    fail (all, 25 of 26)
seed 5         28 of 30, 19 of 20    28 of 30, 19 of 20    pass
seed 6         28 of 30, 17 of 20    28 of 30, 17 of 20    pass
=============  ====================  ====================  ========================

The sign-off figures for the bench of release 2.0 are those of run 142. The six seeded draws took 389 to 524 s
side by side, and the sign-off's draw 329 s. Apart from the two survivors that the new parts catch, every mutant
keeps its verdict, though some caught mutants count as hung in one run and as failing in the other, which counts
the same::

   seed 3: 104,control,caught,test=reg_reset,"rtl/fmt_reg_bridge.sv:166: bit 1 of the value after 'port_state <= PORT_IDLE;' stuck at 1, ...
   seed 4: 11,all,caught,test=reg_reset,rtl/fmt_sync.sv:11: u_reg_bridge.u_reg_req_sync.meta stuck at 0

The sign-off's draw leaves its four survivors of run 142 (1, 2, 12 and 105). Seeds 3 and 4 stay one below the bar
of 26, each with five survivors over all modules, answered below by a proof, a reason or an argument.

The same seven draws ran once more on ``c289f34``, where this testbench is joined with the one of run 149, which
runs ``test=cross_reset`` at 8.0 ns with ``reg_clk`` moved to each phase. They ran on two cores each, all seven side
by side in 309 to 483 s, and gave the same counts and the same survivors in every draw (``mutants.csv`` compared by
number and verdict), so the figures and answers of this record hold for the testbench of release 2.0.1.

Proofs and reasons
------------------

The jobs of ``make mutant-proofs`` ran as three groups side by side, one core each, with ``reg_cleared_free`` and
``reg_view_meta``, which run only by name, in the third. After the draws ``make bus-rule-proofs`` ran, and
``entry8_clock`` ran alone with a longer time-out::

   python3 tests/formal/mutant_proof.py --timeout 1800 --simulator tools/netlist_sim.sh --out DIR JOB ...
   make bus-rule-proofs
   python3 tests/formal/mutant_proof.py --timeout 3600 --simulator tools/netlist_sim.sh --out DIR entry8_clock

Every one of the 71 jobs of the three groups gave its expected outcome, and the two bounded searches the outcome of
run 136, in 1,650 s, 1,973 s and 1,731 s of wall time. Each difference came at the frame, step or case count of run
136 for the bridge and of run 134 for the other units. The jobs that answer a survivor:

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - job
     - for
     - result (run 151)
   * - ``read_done_state``
     - seed 1: 2
     - equal, 41 s
   * - ``match_start_bit15``
     - seed 1: 3
     - equal, 145 s
   * - ``seq_match_start_unread``
     - seed 1: 90, seed 2: 92, 96, seed 6: 96
     - equal, proved by PDR in 44 s
   * - ``bus_done_state``
     - seed 1: 94
     - equal, 44 s
   * - ``flush_read``
     - seed 1: 102
     - equal, proved by 4-step induction in 2 s
   * - ``dout2_reset``
     - seed 2: 24
     - equal, 59 s
   * - ``sram2_read_through_write``
     - seed 2: 99
     - equal, 60 s
   * - ``request_while_open``
     - seed 2: 105
     - equal, 358 s
   * - ``reg_cleared_free_ratio``, ``_sweep``, ``_overlap``, ``reg_cleared_free``
     - seed 2: 107
     - differs at frame 205 by ratio, same in all 1,208 cases of the sweep, 18 of 1,600 overlap cases changed, no difference in 60 steps at the real periods
   * - ``reg_source_flag_ratio``, ``_sweep``, ``_overlap``
     - seed 3: 14
     - differs at frame 112 by ratio, same in all 1,208 cases of the sweep, 133 of 1,600 overlap cases changed
   * - ``busy_window_sweep``
     - seed 3: 26
     - 30 of 30 cases changed, ``reg_ack`` 8 edges after the HALT left against 11 with the mutant
   * - ``window_gate_always``
     - seed 3: 29
     - equal, 195 s
   * - ``window_gate_capture_inverted``
     - seed 3: 101
     - equal, 236 s
   * - ``window_gate_tset_inverted``
     - seed 4: 2
     - equal, 306 s
   * - ``sram0_read_through_write``
     - seed 4: 9
     - equal, 62 s
   * - ``capture_start_write``
     - seed 4: 10
     - equal, proved by 4-step induction in 1 s
   * - ``seq_idle_until_start``
     - seed 4: 16, seed 6: 109
     - equal, proved by PDR in 4 s
   * - ``capture_write_sweep``
     - seed 4: 30
     - 30 of 60 cases changed, a capture write acknowledged 162.5 ns after ``reg_req`` against 137.5 ns
   * - ``reg_sync_meta_one_sweep``
     - seed 4: 101
     - 1,000 of 1,208 cases changed, ``reg_ack`` 25 ns early
   * - ``reg_sync_meta_sweep``
     - seed 5: 13
     - 1,000 of 1,208 cases changed, ``reg_ack`` 25 ns early
   * - ``sram_enable_all``
     - seed 5: 21
     - equal, 281 s
   * - ``head1_capture_depth``
     - seed 5: 99
     - equal, proved by 4-step induction in 4 s
   * - ``vec_cleared_free_ratio``, ``_sweep``, ``_overlap``
     - seed 6: 11
     - differs at frame 121 by ratio, same in all 1,208 cases of the sweep, 76 of 1,600 overlap cases changed
   * - ``entry40_read``
     - seed 6: 23
     - equal, proved by 4-step induction in 6 s
   * - ``reg_view_meta_ratio``, ``_sweep``, ``_overlap``, ``reg_view_meta``
     - seed 6: 108
     - differs at frame 46 by ratio, 34 of 1,208 cases of the sweep changed, 505 of 1,600 overlap cases changed, no difference in 60 steps at the real periods
   * - ``bridge_bus_rule_ratio``, at 8.0 and 8.5 ns
     - the bus rule of the five register-file proofs
     - equal, 14 s and 18 s
   * - ``bridge_bus_rule_ratio_unheld``, at 8.0 and 8.5 ns
     - seen to fail
     - differs at frames 44 and 58

The bridge jobs ran with ``vec_clk`` at 8.5 ns, the period of their clock models. Only the bus rule jobs ran at
8.0 ns as well, so ``read_done_state`` and ``bus_done_state`` prove seed 1: 2 and 94 invisible for 8.5 ns and
not yet for the 8.0 ns grade that the draws ran at.

The bridge check on mutated bridges
-----------------------------------

``make bridge-double-reset`` ran on copies of the bridge's five sources, each with one bridge survivor put in
(``BRIDGE_RTL`` in this run's build folder, one simulator run at a time)::

   make bridge-double-reset BRIDGE_RTL=DIR/rtl DOUBLE_RESET_BUILD=DIR THREADS=1

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - mutant
     - result
     - later release to ``reg_ack``, at most (8.0 / 8.5 ns)
   * - seed 2: 107
     - pass, every count 0 in 1,981,448 cases at each period
     - 324.91 / 349.91 ns
   * - seed 3: 14
     - pass
     - 324.91 / 349.91 ns
   * - seed 3: 104
     - fail, a request without ``reg_ack`` in 18,517 of 829,440 cases of the sweep dropped after one pulse at 8.0 ns
       and 19,787 at 8.5 ns
     -
   * - seed 4: 11
     - fail, at 8.0 ns a request strobed twice in 9,923 of 33,600 cases of the ``reg_rst_n`` after sweep and
       13,000 of 57,440 held after ``reg_ack``, and a strobe after ``reg_ack`` in the same 13,000
     -
   * - seed 4: 101
     - pass
     - 304.96 / 324.91 ns
   * - seed 5: 13
     - pass
     - 304.96 / 324.91 ns
   * - seed 6: 11
     - pass
     - 328.41 / 351.91 ns
   * - seed 6: 108
     - pass
     - 324.91 / 349.91 ns

Each took 190 to 290 s. The six that pass serve every request as often as the specification asks in every case of
the check's sweeps at both periods, and answer within the 24 ``reg_clk`` cycles. They differ from the RTL only in
when ``reg_ack`` rises, as the sweeps above show.

Seed 3: 104 and seed 4: 11 fail it, so the bridge check would have found both. It is no part of the sign-off's
mutant check, which runs the testbench alone.

Not run or open
---------------

- Seeds 3 and 4 stay at 25 of 30, one below the bar. Their survivors over all modules are answered in the
  verification notes, section Surviving mutants: seed 3: 29 and seed 4: 2, 9, 10 and 16 by proofs, seed 3: 14
  and 26 and seed 4: 30 by the reason that no test drawn from the specification can tell them apart, and seed 3: 7
  and 10 by an argument.
- ``entry8_clock``, the miter for seed 3: 10, ran alone with ``--timeout 3600`` after the draws and gave no answer
  in 3,600 s (``UNDECIDED``), as it gave none in 7,000 s in run 134. Seed 3: 10 rests on the argument of the
  verification notes, and seed 3: 7 has no job.
- The bridge jobs other than those of the bus rule, and the reset-phase sweeps, were not run at 8.0 ns. Their
  extension to 8.0 ns is separate work.
- ``bridge_bus_rule`` and ``reg_cross_echo``, which run only by name and answer no survivor of these draws, were not
  run.
