Mutant draws on release 2.1
===========================

The sequencer mends change the RTL, so the six further draws of the sign-off's mutant check (seeds 1 to 6) hold
other mutants than on release 2.0.1 (run 151). We drew them again on the RTL and testbench of release 2.1
(``7e6e993``, whose ``rtl/``, ``tb/``, ``model/``, ``design.json`` and ``signoff/`` are the release's), each draw on
two cores, three side by side, and ran again every mutant proof job on the sequencer and the prefetch, the two
units whose RTL changed, and the two bench sweeps of the whole block::

   signoff run signoff/batiste_fmt.toml --only mutants -j 2 --seed N --out DIR     (N = 1 to 6)
   python3 tests/formal/mutant_proof.py --timeout 1800 --simulator tools/netlist_sim.sh JOB ...

The sign-off's own draw is that of run 160.

Draws
-----

=============  ===========  ==============  ================================  ==========
draw           all modules  control logic   survivors                         verdict
=============  ===========  ==============  ================================  ==========
seed 1         28 of 30     17 of 20        2, 3, 90, 94, 102                 pass
seed 2         29 of 30     15 of 20        25, 92, 96, 99, 105, 107          pass
seed 3         24 of 30     19 of 20        7, 10, 14, 19, 27, 30, 101        fail (all)
seed 4         25 of 30     19 of 20        2, 9, 10, 16, 30, 101             fail (all)
seed 5         28 of 30     19 of 20        13, 21, 99                        pass
seed 6         28 of 30     16 of 20        11, 23, 96, 99, 108, 109          pass
=============  ===========  ==============  ================================  ==========

Against run 151 (release 2.0.1's bench on release 2.0's RTL), 31 of the 33 survivors are the same mutants,
matched by their text without line numbers; seed 3: 27 and 30 were numbered 26 and 29. Seed 3 loses one and seed
6 one in control logic, each to a mutant new to these draws:

- Seed 3: 19, ``rtl/fmt_sequencer.sv:460: u_sequencer.match_now stuck at 0 in '~match_now', in the logic of
  u_sequencer.ring_read_head``. This is the mutant of the job ``seq_ring_head_match``, which an earlier draw
  held. It proves that ``load_base`` with a planned loop return never meets an active match loop: EQUAL, proved
  by PDR in 11 s.
- Seed 6: 99, ``rtl/fmt_sync.sv:11: u_reg_bridge.u_request_sync.q is never reset``. The second stage of the
  ``reg_req`` synchronizer on the ``vec_clk`` side loads the first stage's 0 at the first edge after the release,
  and ``vec_clear`` holds the vector half for at least three more edges, while ``request_seen`` acts only
  without ``vec_clear``. The new job ``request_sync_free_ratio`` compares the bridge's bus outputs with the
  clocks by ratio: EQUAL at 8.0 ns and at 8.5 ns (k-induction after latch correspondence, 1 s each). Its
  companion ``request_sync_high_ratio``, with the stage stuck at 1 out of reset, differs at 8.0 ns (frame 22) and
  at 8.5 ns (frame 20).

Proof jobs on the mended units
------------------------------

=============================  ==========  ===========================================================
job                            expected    result on the RTL of release 2.1
=============================  ==========  ===========================================================
``seq_idle_until_start``       equal       equal, PDR, 4 s
``seq_distance_unread``        equal       equal, PDR, 4 s
``seq_unloaded_seen``          differ      differs at step 5
``seq_match_start_unread``     equal       no answer in 1,800 s beside the layout and sign-off; run again alone, equal, PDR, 27 s
``seq_pass_copy_seen``         differ      differs at step 13
``seq_match_start_seen``       differ      ``error_address`` differs at step 13
``seq_ring_head_match``        equal       equal, PDR, 11 s
``head1_capture_depth``        equal       equal, 4-step induction, 5 s
``head1_capture_level2``       differ      differs at step 13
``match_start_bit15``          equal       equal, 202 s
``match_start_bit15_all``      differ      differs in frame 11
``debt_bit8``                  equal       equal, 6-step induction, 2 s
``debt_bit0``                  differ      differs at step 9
``debt_bit8_one``              differ      differs in frame 11
``flush_read``                 equal       equal, 4-step induction, 1 s
``flush_read_drop``            differ      differs at step 13
``busy_window_sweep``          differ      differs in 65 of 70 cases (``vec_clk`` at 8.5 ns)
``capture_write_sweep``        differ      differs in 30 of 60 cases
=============================  ==========  ===========================================================

The three draws ran beside a layout and a sign-off on the same machine, so their times (324 to 447 s) say
little. The jobs on the register bridge, the formatter, the compare unit and the capture log, whose RTL did not
change, were not run again; their results of runs 150, 151 and 154 stand.
