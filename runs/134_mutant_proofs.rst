Mutant proofs of the draws' survivors
=====================================

This run is ``make mutant-proofs`` on ``a89f7da``, whose RTL is that of release 1.4 and whose jobs are those of
the release commit ``774f0b6``. The jobs ran in eleven groups side by side, one core each, with the time-outs
of ``make mutant-proofs`` (1,800 s a job), and the jobs that run only by name ran in the same way::

   python3 tests/formal/mutant_proof.py --timeout 1800 --simulator tools/netlist_sim.sh JOB ...
   python3 tests/formal/mutant_proof.py --depth 60 --timeout 2400 --simulator tools/netlist_sim.sh reg_cleared_free
   python3 tests/formal/mutant_proof.py --depth 60 --timeout 2400 --simulator tools/netlist_sim.sh reg_view_meta
   python3 tests/formal/mutant_proof.py --timeout 2400 --simulator tools/netlist_sim.sh bridge_bus_rule
   make bridge-double-reset

All 63 jobs of ``all`` gave their expected result, in 56 minutes of job time and about ten minutes of wall
time. ``entry8_clock`` ran apart on ``fb9d913``, which holds the same job, with ``--timeout 7000``.
``reg_cross_echo`` was not run again: in run 107 it gave no answer in 1,514 s, and its mutant is answered by
``reg_cross_echo_ratio`` and ``reg_cross_echo_sweep``.

Results
-------

An EQUAL of a miter is a proof that no compared output ever differs. An EQUAL of an invariant job proves the
invariant, and the step from it to the ports is the reading of the RTL given in the job's comment. A sweep
that gives SAME proves nothing. A bounded search proves nothing beyond its depth.

.. list-table::
   :header-rows: 1
   :widths: 24 22 46 8

   * - job
     - for
     - result
     - as expected
   * - ``request_while_open``
     - seed 2: 104
     - EQUAL (499 s)
     - yes
   * - ``dout3_reset``
     - sign-off draw: 1
     - EQUAL (57 s)
     - yes
   * - ``dout2_reset``
     - seed 2: 24
     - EQUAL (46 s)
     - yes
   * - ``lane7_reset``
     - seen to fail
     - DIFFER, difference in frame 11, 10 s
     - yes
   * - ``window_gate_tset_inverted``
     - seed 4: 2
     - EQUAL (339 s)
     - yes
   * - ``window_gate_timing_set_off``
     - seen to fail
     - DIFFER, difference in frame 5, 9 s
     - yes
   * - ``sram2_every_read_unknown``
     - seen to fail
     - DIFFER, difference in frame 11, 12 s
     - yes
   * - ``sram2_read_through_write``
     - seed 2: 98
     - EQUAL (48 s)
     - yes
   * - ``window_gate_capture_inverted``
     - seed 3: 100
     - EQUAL (275 s)
     - yes
   * - ``window_gate_always``
     - seed 3: 29
     - EQUAL (233 s)
     - yes
   * - ``sram0_read_through_write``
     - seed 4: 9
     - EQUAL (61 s)
     - yes
   * - ``sram_enable_all``
     - seed 5: 20
     - EQUAL (349 s)
     - yes
   * - ``match_start_bit15``
     - seed 1: 3
     - EQUAL (186 s)
     - yes
   * - ``match_start_bit15_all``
     - seen to fail
     - DIFFER, difference in frame 11, 13 s
     - yes
   * - ``head1_capture_depth``
     - seed 5: 99
     - EQUAL (proved by 4-step induction in 7 s)
     - yes
   * - ``head1_capture_level2``
     - seen to fail
     - DIFFER, 'always @* if (issue_now) assert(!loop_head1_due[2]);' fails at step 13, 9 s
     - yes
   * - ``entry1_read_bypass``
     - seen to fail
     - DIFFER, 'if (head_loads_valid && read_index_next == 6'd1) assert(written);' fails at step 515, 538 s
     - yes
   * - ``entry40_read``
     - seed 6: 23
     - EQUAL (proved by 4-step induction in 10 s)
     - yes
   * - ``flush_read``
     - seed 1: 102
     - EQUAL (proved by 4-step induction in 2 s)
     - yes
   * - ``flush_read_drop``
     - seen to fail
     - DIFFER, 'if (d_valid) assert(!d_stale);' fails at step 13, 3 s
     - yes
   * - ``capture_start_write``
     - seed 4: 10
     - EQUAL (proved by 4-step induction in 1 s)
     - yes
   * - ``capture_newest_write``
     - seen to fail
     - DIFFER, 'if (stale) assert({1'b0, watched} >= capture_count);' fails at step 7, 1 s
     - yes
   * - ``debt_bit8``
     - sign-off draw: 105
     - EQUAL (proved by 6-step induction in 2 s)
     - yes
   * - ``debt_bit0``
     - seen to fail
     - DIFFER, 'if (debt_step && !ctrl_start) assert(!count_less_one[0]);' fails at step 9, 3 s
     - yes
   * - ``debt_bit8_one``
     - seen to fail
     - DIFFER, difference in frame 11, 4 s
     - yes
   * - ``seq_idle_until_start``
     - seed 4: 16, seed 6: 108
     - EQUAL (proved by PDR in 5 s)
     - yes
   * - ``seq_distance_unread``
     - seed 2: 110
     - EQUAL (proved by PDR in 6 s)
     - yes
   * - ``seq_unloaded_seen``
     - seen to fail
     - DIFFER, 'always @* if (rst_n && unloaded) assert(!running && v_skip && to_frontier && !v_pending && !v_resume && !v_skip_fresh && skip_state == 3'd0 && !m_active);' fails at step 5, 12 s
     - yes
   * - ``seq_match_start_unread``
     - seed 1: 90, seed 2: 91, 95, seed 6: 96
     - EQUAL (proved by PDR in 38 s)
     - yes
   * - ``seq_pass_copy_seen``
     - seen to fail
     - DIFFER, 'always @* if (rst_n && pass_copy) assert(repeated);' fails at step 13, 14 s
     - yes
   * - ``seq_match_start_seen``
     - seen to fail
     - DIFFER, error_address differs at step 13, 77 s
     - yes
   * - ``seq_ring_head_match``
     - seed 3: 18
     - EQUAL (proved by PDR in 92 s)
     - yes
   * - ``vec_sync_meta``
     - sign-off draw: 2
     - DIFFER, bus_request differs at step 38, 28 s
     - yes
   * - ``vec_sync_held``
     - seen to fail
     - DIFFER, bus_addr differs at step 38, 19 s
     - yes
   * - ``reg_cross_echo_ratio``
     - sign-off draw: 8
     - DIFFER, difference in frame 51, 21 s
     - yes
   * - ``vec_sync_held_ratio``
     - seen to fail
     - DIFFER, difference in frame 28, 2 s
     - yes
   * - ``vec_sync_meta_sweep``
     - sign-off draw: 2
     - DIFFER, in 33 of 1208 cases, first vec_rst_n 200 ns, step 0: reg_ack rose 190.60 ns after the release against reg_ack rose 165.60 ns after the release with the mutant
     - yes
   * - ``vec_sync_held_sweep``
     - seen to fail
     - DIFFER, in 1208 of 1208 cases, first vec_rst_n 200 ns, step 0: reg_ack rose 190.60 ns after the release against no reg_ack within 1500 ns with the mutant
     - yes
   * - ``reg_cross_echo_sweep``
     - sign-off draw: 8
     - DIFFER, in 8 of 1208 cases, first reg_rst_n 0.1 ns by a reg_clk edge, step 0: reg_ack rose 225.20 ns after the release against reg_ack rose 200.20 ns after the release with the mutant
     - yes
   * - ``read_done_state``
     - seed 1: 2 (caught by the bench)
     - DIFFER, difference in frame 52, 10 s
     - yes
   * - ``read_done_any``
     - seed 4: 92 (caught by the bench)
     - DIFFER, difference in frame 52, 9 s
     - yes
   * - ``bus_done_state``
     - seed 1: 94
     - EQUAL (43 s)
     - yes
   * - ``bus_done_answered``
     - seen to fail
     - DIFFER, difference in frame 52, 14 s
     - yes
   * - ``bus_done_state_free``
     - seen to fail
     - DIFFER, difference in frame 46, 13 s
     - yes
   * - ``reg_source_flag_ratio``
     - seed 2: 14
     - DIFFER, difference in frame 117, 36 s
     - yes
   * - ``reg_source_flag_sweep``
     - seed 2: 14
     - DIFFER, in 8 of 1208 cases, first reg_rst_n 0.1 ns by a reg_clk edge, step 0: reg_ack rose 225.20 ns after the release against reg_ack rose 200.20 ns after the release with the mutant
     - yes
   * - ``reg_cleared_free_ratio``
     - seed 2: 106
     - DIFFER, difference in frame 73, 38 s
     - yes
   * - ``reg_cleared_free_sweep``
     - seed 2: 106
     - SAME, in all 1208 cases, a sweep and not a proof
     - yes
   * - ``vec_cleared_free_ratio``
     - seed 6: 11
     - EQUAL (25 s)
     - yes
   * - ``vec_cleared_free_sweep``
     - seed 6: 11
     - SAME, in all 1208 cases, a sweep and not a proof
     - yes
   * - ``reg_view_meta_ratio``
     - seed 6: 107
     - DIFFER, difference in frame 120, 28 s
     - yes
   * - ``reg_view_meta_sweep``
     - seed 6: 107
     - SAME, in all 1208 cases, a sweep and not a proof
     - yes
   * - ``reg_cleared_free_overlap``
     - seed 2: 106
     - SAME, in all 1600 cases, a sweep and not a proof
     - yes
   * - ``reg_view_meta_overlap``
     - seed 6: 107
     - SAME, in all 1600 cases, a sweep and not a proof
     - yes
   * - ``vec_cleared_free_overlap``
     - seed 6: 11
     - SAME, in all 1600 cases, a sweep and not a proof
     - yes
   * - ``reg_sync_meta_sweep``
     - seed 5: 14
     - DIFFER, in 856 of 1208 cases, first reg_rst_n 200 ns, step 0: reg_ack rose 215.60 ns after the release against reg_ack rose 190.60 ns after the release with the mutant
     - yes
   * - ``reg_sync_meta_one_sweep``
     - seed 4: 101
     - DIFFER, in 856 of 1208 cases, first reg_rst_n 200 ns, step 0: reg_ack rose 215.60 ns after the release against reg_ack rose 190.60 ns after the release with the mutant
     - yes
   * - ``vec_held_free_sweep``
     - seed 2: 12, seed 3: 14 (caught by the bench)
     - DIFFER, in 18 of 1208 cases, first vec_rst_n 20 ns, step 35: reg_ack rose 211.85 ns after the release against reg_ack rose 236.85 ns after the release with the mutant
     - yes
   * - ``bridge_bus_rule_ratio``
     - the same rule, clocks by ratio
     - DIFFER, difference in frame 62, 15 s
     - yes
   * - ``bridge_bus_rule_free_host``
     - seen to fail
     - DIFFER, 'if (bus_request // access_open) assert(bus_write == held_write && bus_addr == held_addr && bus_write_data == held_data);' fails at step 47, 37 s
     - yes
   * - ``bridge_bus_rule_unheld``
     - seen to fail
     - DIFFER, 'if (bus_request // access_open) assert(bus_write == held_write && bus_addr == held_addr && bus_write_data == held_data);' fails at step 39, 11 s
     - yes
   * - ``busy_window_sweep``
     - seed 3: 26
     - DIFFER, in 1 of 30 cases, first sweep d 0: reg_req edge 936, reg_ack edge 952, HALT on edge_code at edge 945 (req+9, ack7), ACCESS_ERROR 1, word 11111111 against reg_req edge 936, reg_ack edge 955, HALT on edge_code at edge 945 (req+9, ack10), ACCESS_ERROR 0, word 22222222 with the mutant
     - yes
   * - ``capture_write_sweep``
     - seed 4: 30
     - DIFFER, in 30 of 60 cases, first capture write 1: reg_ack 137.5 ns after reg_req against reg_ack 162.5 ns after reg_req with the mutant
     - yes
   * - ``reg_cleared_free``
     - seed 2: 106
     - BOUNDED EQUAL TO DEPTH 60, no difference within 60 steps, 1430 s; a bounded search, not a proof
     - bounded
   * - ``reg_view_meta``
     - seed 6: 107
     - BOUNDED EQUAL TO DEPTH 60, no difference within 60 steps, 1525 s; a bounded search, not a proof
     - bounded
   * - ``bridge_bus_rule``
     - the bus rule of five register-file jobs
     - UNDECIDED, no answer in 2289 s
     - no
   * - ``entry8_clock``
     - seed 3: 10
     - UNDECIDED, no answer within 7000 s, on fb9d913
     - no


The bus rule
------------

``bridge_bus_rule`` gave no answer. With the clocks by ratio the rule breaks at step 58
(``bridge_bus_rule_ratio``): after two close ``vec_rst_n`` pulses the register half takes a stale acknowledge,
the vector half serves the request a second time, and the host's next request reloads the held bus while that
access is still open. So ``request_while_open``, ``window_gate_always``, ``window_gate_capture_inverted``,
``window_gate_tset_inverted`` and ``sram_enable_all`` are proofs only under a rule that is not proved.

One access per request
----------------------

``make bridge-double-reset`` sweeps two 20 ns ``vec_rst_n`` pulses on the bridge with a write held, the first
0 to 79.5 ns after ``reg_req`` and the second 0 to 119.5 ns after the first ends, in 0.5 ns steps, at 16
``reg_clk`` phases and with a register file that answers in 1 to 4 cycles. It took 21 s::

   latency 1: 153600 cases, a strobe after reg_ack in 10775, a strobe while an access is open in 0, a bus change while an access is open in 0, a request without reg_ack in 0
   latency 2: 153600 cases, a strobe after reg_ack in 9600, ...
   latency 3: 153600 cases, a strobe after reg_ack in 0, ...
   latency 4: 153600 cases, a strobe after reg_ack in 0, ...
   first strobe after reg_ack at 170242.25 ns, latency 1, reg_clk shift 0.0000 ns, vec_rst_n low from 170000.20 and 170104.20 ns for 20 ns; reg_req rises at 170000.20 170341.60; reg_ack rises at 170240.60 170490.60; strobes at 170174.25 170242.25 170420.75 ns
   FAIL bridge-double-reset: a strobe after reg_ack in 20375 of 614400 cases (10775 at latency 1, 9600 at latency 2)

The bridge serves the write at 170174.25 ns, raises ``reg_ack`` at 170240.60 ns and strobes the same write
again at 170242.25 ns. The bus rule held in every case. On a scratch copy of the bridge whose register half
takes an acknowledge only after it has seen the acknowledge low while waiting, all counts were 0 and the check
passed. That copy is not kept and is not a proposed fix. The reader of the log was seen to fail on logs with a
latency line, the end marker or the first case removed.

Not run or open
---------------

- ``bridge_bus_rule`` and ``entry8_clock`` gave no answer, and ``reg_cleared_free`` and ``reg_view_meta`` are
  bounded searches. The mutants of seed 3: 7 and 10 and of seed 2: 106 and seed 6: 107 therefore stay
  survivors with a reason and no proof.
- The RTL of the bridge fails ``make bridge-double-reset``. The RTL is frozen in release 1.4.1.
