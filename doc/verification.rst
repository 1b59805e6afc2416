batiste-fmt verification
========================

batiste-fmt is checked at its ports by one self-checking testbench that drives the fill stream, the pin-electronics strobes and the register port, and compares every issued vector and every register read with a reference model. Both were written from the interface specification, and the RTL was read only to understand what a surviving mutant changes. Sign-off runs the testbench in Verilator on the RTL and on the netlists, and draws the coverage and mutant figures from the same runs.

Testbench and reference model
-----------------------------

The reference model (``model/fmt_model.sv``) holds the registers, the timing sets, the prefetch contents and the sequencer state of the interface specification. At every issue slot it decides what the engine must do: issue a given vector, wait for an address that has not been filled, stop on a pattern error, or stay idle. It formats the expected lanes, keeps the in-flight queue, and pairs each returning beat with its entry to count fails, log captures and end match loops.

The testbench (``tb/batiste_fmt_tb.sv``, with the runs in ``tb/batiste_fmt_tests.svh`` and the pattern builder in ``tb/fmt_patterns.sv``) works as follows:

- Inputs are driven and outputs sampled at the falling edge of each clock, half a cycle away from the sampling edge.
- Every vector that leaves with ``edge_valid`` is checked lane by lane against the model, together with its idle gaps. A gap must be explained by an empty prefetch, a full in-flight queue or a taken branch within the allowance of the interface specification, section Issue rate.
- The pin electronics return one beat per vector after a set round trip. Beats pass or fail as each run asks, and the beats of match-flagged vectors are timed to end match loops on a chosen pass.
- The register port is a four-phase host with random hold times. Every register read is compared with the model, and ``reg_ack`` and ``reg_rdata`` are checked to stay still while ``reg_req`` is held.
- Every change of ``reg_ack`` while ``reg_rst_n`` is high must fall on a rising ``reg_clk`` edge. The bench keeps the time of each change and compares it with the last rising edge at the next falling edge.
- Some runs read the order of issued vectors back from ``edge_code`` alone. Each vector drives its own number on the eight ``drive_data`` bits through an NRZ timing set, so the level bits of the lanes name it, and the order is compared with a sequence written out in the test.
- A run passes when its last line is ``BENCH PASS``. The bench stops after 20 mismatches, and a watchdog ends a run after 5 ms of simulated time.

``tests/run_bench.sh`` builds the same testbench with the kit's cell and SRAM models and runs any of the runs outside sign-off.

Runs
----

All runs are listed in ``design.json`` and start from a power-up with both resets. ``COMPARE_DEPTH`` is 64, so the longest round trip at full rate is 58, and the round trip may go up to 250. After power-up every run waits out the 256-cycle drain, and only ``test=vec_reset`` checks its length, so that the other runs do not depend on it. Sign-off allows twelve runs, so the newer checks are parts of existing runs. Each part can also be run alone by its own name (``test=long_trip_reset``, ``test=prefetch_stop``, ``test=issue_order``, ``test=short_timeout``, ``test=match_at_end``, ``test=match_end_stop``, ``test=match_fill_sweep`` and ``test=start_flush``). ``COMPARE_DEPTH=32 tests/run_bench.sh`` builds the RTL and the bench at a depth of 32 in a folder of their own.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - run
     - covers
     - design-review finding
   * - ``test=workload``
     - A pattern of about 20,000 issued vectors with loops, nested loops, repeats, match loops and first-pass branches, at a round trip of 40 and 3% failing compares. It measures the throughput and the strobe-to-edge latency and gives the activity for power.
     -
   * - ``test=branch_replay``
     - Branches taken on the first pass only, ring slots shared by two loops, skips of 0 to 800 vectors with the fill paused around and inside the skipped range, a loop past address 1024, and the match and USER conditions.
     - R1
   * - ``test=match_edges``
     - Matches on the earliest beat at round trips of 1 and 2 with bodies of 1 to 4, a match beat on the last edge of the last pass and one edge later, timeouts, match loops inside counted loops, a REPEAT inside a body, the fill starved around MATCH_BEGIN, and a STOP while MATCH_BEGIN waits for its body followed by a run that starts on it. Then the literal sequences below, timeouts of 0 with a four-vector body outside and inside a counted loop at round trips of 1 and 250, and a match loop right before the closing HALT with nothing filled after it. Then a timed-out loop whose exit vector waits for room in a full queue, read while it waits and stopped before it issues, STOP swept around a matching beat, and loops cut by STOP (``test=match_end_stop``), and a fill transfer swept around a MATCH_BEGIN whose vectors are already queued, outside and inside a counted loop (``test=match_fill_sweep``).
     - R2, S1, S2
   * - ``test=vec_reset``
     - ``vec_rst_n`` in mid-traffic with about 40 beats owed, the first accesses after the release, START written during the drain, a DESKEW write and timing-set writes cut by the reset, a stray beat, and one stray beat on the last edge of the drain and on the edge after it. Then the reset at round trips of 100 and 250 with 56 beats owed, which keep coming back during the drain, and a START written at once after the release.
     - R3, R4
   * - ``test=reg_reset``
     - ``reg_rst_n`` at each step of the handshake of a write and of a read while the engine runs, a request raised during the reset, and timing-set writes cut by the reset.
     - R4
   * - ``test=deskew``
     - Every format and data value, saturation at both ends (deskew of -24, +24, -512 and +511), edges that do not fire, ``drive_on`` at 0, and DESKEW written while the engine runs.
     - R6
   * - ``test=round_trip``
     - Round trips of 58, 59, 60, 120 and 2 on loops, repeats and match loops.
     - R9
   * - ``test=pattern_errors``
     - Every rule of the interface specification, section Pattern errors, including a loop of exactly 256 addresses and illegal vectors in skipped ranges, and two more STARTs on the vector that raised an error.
     -
   * - ``test=registers``
     - Reset values and the address map, every timing-set word, the prefetch depth, PREFETCH_COUNT during a fill, FLUSH during transfers, STOP and START while idle, accesses refused while running, the capture log up to full, beats of a stopped run after the next START, the pin counter limit, USER written while running, and the sticky flags with a clearing write met by stray beats. Then the prefetch after a run that ended by STOP, by HALT and by a pattern error, and a new pattern after STOP and FLUSH. Then START with FLUSH in one write after a pattern error and after a STOP while MATCH_BEGIN waits, and START, STOP and FLUSH in one write (``test=start_flush``).
     - S3
   * - ``test=random,seed=1`` and ``test=random,seed=2``
     - Ten random legal patterns each, with round trips of 1 to 90, random fill gaps and pauses, random deskew, and a STOP in one pattern.
     - R1, R2, R9
   * - ``test=cross_reset``
     - ``vec_rst_n`` alone at seven points of a ``reg_clk`` cycle, with ``reg_ack`` at 1 and with an access waiting for it, for 4 and 16 cycles. Then ``reg_rst_n`` alone at six points of a ``vec_clk`` cycle, with DESKEW writes in flight to a running engine and with timing-set writes in flight while idle. The parts that need a given phase between the clocks move ``reg_clk`` to it (section The 125 MHz grade).
     -

The remaining findings (R5, R7, R8 and R10) are covered by the scan shift simulation and by timing, as the design review records.

FAIL_MASK checks
----------------

Release 1.4 adds FAIL_MASK (interface specification, sections Registers and Fail mask). Its checks are the last parts of seven runs, after every step of release 1.3, so those steps see the same random sequences as before, and each part also runs alone by its own name. The model holds the register, clears it on ``vec_rst_n`` alone, ignores writes while ``scan_mode`` is 1, and takes masked channels out of PIN_FAILS, FAIL_COUNT and the capture log beat by beat.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - part
     - run
     - covers
   * - ``test=mask_registers``
     - ``test=registers``
     - Reset value, walking ones and zeros and ten more patterns with bits 31:8 read as 0. ERROR_ADDR beside it and 0x009 to 0x00F before and after writes of all ones, the seven addresses one bit away from 0x008, and timing-set word 0x208, none of which changes FAIL_MASK or is changed by it. USER, DESKEW and FLAGS stay as they were.
   * - ``test=mask_scan``
     - ``test=registers``
     - With ``scan_mode`` at 1 and ``scan_en`` at 0, reads are served and two writes are acknowledged while the register keeps its value. After ``scan_mode`` falls a write takes effect.
   * - ``test=mask_paths``
     - ``test=pattern_errors``
     - Channel 2 masked beside channel 5 failing on the same vectors, then the reverse: FAIL_COUNT, CAPTURE_COUNT, both PIN_FAILS and every capture pin mask against written values and the model. Random fails under masks 0x5A and 0xA5. Every channel masked with 601 failing vectors: nothing counted or logged and CAPTURE_FULL never set, while a stray beat still sets STRAY_STROBE. Mask 0x7F with the same vectors: 601 counted, the log full and CAPTURE_FULL set.
   * - ``test=mask_midrun``
     - ``test=round_trip``
     - Masks 0x00, 0x0F, 0xF0, 0xFF and 0x00 written in mid-run at round trips of 1, 40 and 58, with a beat on every edge and beats in flight, at full rate, with every capture entry checked.
   * - ``test=mask_match``
     - ``test=match_edges``
     - Five match loops whose flagged vectors fail only on channel 3, with masks 0x00, 0x08 and 0xFF at round trips of 3 and 40. Issue count, match exits, MATCH_TIMEOUT and LAST_MATCH equal those of the unmasked run, and every issued vector is checked.
   * - ``test=mask_vec_reset``
     - ``test=vec_reset``
     - ``vec_rst_n`` in mid-traffic with mask 0x3C: the first access after the release reads 0 and the next run counts channels 2 to 5. Then a write as the first access after another reset, read back and in effect for the next run.
   * - ``test=mask_reg_reset``
     - ``test=reg_reset``
     - ``reg_rst_n`` in mid-traffic with mask 0x96: the first access after the release reads 0x96. A write as the first access after a second reset, while running, kept through a third. The pin counters of the masked channels stay 0.
   * - ``test=random_mask``
     - ``test=random,seed=1`` and ``seed=2``
     - The ten random patterns again, with a random mask written before each run and in about 60% of them again in mid-run.

The edge at which a write lands lies somewhere between the rise of ``reg_req`` and the rise of ``reg_ack`` and cannot be seen at the ports (interface specification, section Fail mask). The model holds the beats of that window until the run ends, and the bench then reads the eight pin counters, each of which moves one way only as the landing edge moves, to find the edges that fit. The capture log and the counts must then agree with one of them. In 11 of the 12 writes in mid-run this left a single edge, out of windows of about 16 edges with 13 to 17 different outcomes.

Only one line of the bench of release 1.3 changed: ``test=registers`` wrote all ones to 0x008 as an unlisted address, which now is FAIL_MASK and would mask every channel, so it writes 0x009 instead, with the same number of accesses. Every other change to ``tb/`` is an addition. In the model, the capture entry is built by a function that the masked and unmasked counts share.

Each check was seen to fail. With ``+model_ignores_mask`` the model counts masked channels, and every mask part but the register and scan parts fails on FAIL_COUNT, CAPTURE_COUNT, PIN_FAILS or a capture entry. On eleven mutated copies of the RTL, outside the repository, the parts failed as follows:

=====================================================  ==========================================================
fault                                                  failing check
=====================================================  ==========================================================
scan-mode block removed                                ``mask_scan``: 0xC3 read after the write in scan mode
mask not cleared by ``vec_rst_n``                      ``mask_vec_reset``: 0x3C read after the reset
mask also cleared by ``reg_rst_n``                     ``mask_reg_reset``: 0x00 read, 0x96 expected
match decision on the masked fails                     ``mask_match``: wrong vector issued at address 3
capture pin mask not masked                            ``mask_paths``: CAPTURE 0 reads 0x24000000
failing-vector term not masked                         ``mask_paths``: FAIL_COUNT 0x3C, 0x28 expected
decode without bits 11:4                               ``mask_registers``: FAIL_MASK reads 0xFF after a write to 0x018
bit 8 read back                                        ``mask_registers``: 0x101 read, 0x001 expected
count and pin mask one edge apart                      ``mask_midrun``: FAIL_COUNT 0x5E, 0x5D expected
mask 24 edges late at the compare unit                 ``mask_midrun``: the pin counters fit no landing edge
write lost while a fail is counted                     ``mask_midrun``: FAIL_MASK reads 0x00 while running, 0x0F expected
=====================================================  ==========================================================

The sign-off's mutant draw put one mutant into the new logic (``bus_write`` inverted in the mask write strobe), which ``test=reg_reset`` caught. Two other draws of the mutant check, tried outside the sign-off, put two more there (a stuck bit of the mask in the compare unit and the write strobe stuck at 0), and both were caught. Those two draws fell short of the mutant bars on survivors in logic of release 1.3 (the sequencer, the prefetch, the reset synchronizers and the formatter), which the sign-off's own draw does not pick. Release 1.4.1 answers them (section Mutant draws).

Checks from the mutant draws
----------------------------

Release 1.4.1 grows the testbench so that it holds under other draws of the mutant check than the sign-off's own (section Mutant draws). Each new check follows the interface specification and runs as the last part of a run, after every step of release 1.4, so those steps see the same random sequences as before. Each part also runs alone by its own name. The model is unchanged, and every change to ``tb/`` since release 1.4 is an addition. Release 2.0.1 adds two parts at the end of ``test=reg_reset`` for the draws on the RTL of release 2.0 (run 151).

.. list-table::
   :header-rows: 1
   :widths: 16 14 52 18

   * - part
     - run
     - drives and checks
     - survivors caught
   * - ``test=far_addresses``
     - ``test=branch_replay``
     - A stream of 34,826 vectors with failing vectors alone at addresses that set bits 11, 12, 14 and 15 (0x7FF to 0x8806), reached by single steps, by branch jumps across 0x1800 and 0x4000 and by loop-backs of loops at 0x47FE and 0x87FE, the second holding a match loop, and a pattern error at 0x8806. All 24 capture entries, ISSUE_COUNT and ERROR_ADDR against the model. No earlier run logged a fail above address 1105.
     - seed 3: 94. seed 4: 17
   * - ``test=loop_heads``
     - ``test=branch_replay``
     - Two nests of four loops whose first two body vectors use timing sets 0, 8, 55 and 63 at every level, with every driver on, so that a wrong bit of a stored loop head changes the lanes of the passes after the first. Earlier patterns used sets 0 to 3 only.
     - seed 1: 20
   * - ``test=match_body_fill``
     - ``test=match_edges``
     - Match bodies of 1 to 4 vectors closed by HALT: with nothing filled after the HALT, with the fill paused 40 cycles before the HALT so that MATCH_BEGIN waits with its body already held, and with the fill paused right after MATCH_BEGIN, where the first pass must still run without an idle cycle.
     - seed 2: 99. seed 6: 28
   * - ``test=long_timeout``
     - ``test=match_edges``
     - A one-vector match loop with a timeout of 64 and a two-vector one with a timeout of 71 inside a counted loop of two passes, neither matching. The order of issue is read back from ``edge_code``, and ISSUE_COUNT must be 77 after the first. Earlier loops with bit 6 of the timeout set always ended by a match.
     - seed 5: 31
   * - ``test=pin_fails_limit``
     - ``test=deskew``
     - A REPEAT vector issued 65,536 times fails on every channel. Every PIN_FAILS must hold at 0xFFFF, FAIL_COUNT must read 65,537 and CAPTURE_FULL must be set. The next START must clear the counters, which then read 3 after three failing vectors.
     - seed 6: 94, 109
   * - ``test=tset_window``
     - ``test=registers``
     - A run on 12 vectors with no HALT, so that the engine runs with an empty formatter while it waits for fill. A timing-set write must be dropped, a read must return 0 and ACCESS_ERROR must be set, and the word keeps its value after the run. Earlier accesses while running always met a busy formatter.
     - seed 6: 91
   * - ``test=ack_fall``
     - ``test=cross_reset``
     - A read held with ``reg_req`` high across a ``vec_rst_n`` asserted just before a rising ``reg_clk`` edge, at eight phases. ``reg_ack`` must be 0 after the third rising ``reg_clk`` edge (interface specification, section Resets), where the bench otherwise allows four.
     - seed 2: 12. seed 3: 14
   * - ``test=double_reset_read``
     - ``test=cross_reset``
     - A STATUS read held across two ``vec_rst_n`` pulses 43 to 51 ns apart while the fill runs. After ``reg_ack`` rises, ``reg_rdata`` must stay still while ``reg_req`` is held, and STATUS must show the drain.
     - seed 1: 2. seed 4: 92
   * - ``test=double_reset_flush``
     - ``test=cross_reset``
     - A FLUSH held across two ``vec_rst_n`` pulses 20 to 100 ns apart, at ten spacings, while the pattern controller fills from the second release on. The flush must act after that release, so it drops at least one vector, and it must keep every vector filled after the rise of ``reg_ack``. ``reg_ack`` must come within 24 ``reg_clk`` cycles of the release, and the vectors left are then run against the model. Last, a USER write raised in the first ``reg_clk`` cycle after two such pulses must be served as usual.
     - none, added for the double service of the register bridge (section Register bridge across resets)
   * - ``test=held_start``
     - ``test=reg_reset``
     - A START that ``reg_ack`` has answered, held with ``reg_req`` high through a ``reg_rst_n`` pulse at three points after the acknowledge. ``reg_ack`` must rise again within 24 ``reg_clk`` cycles of the release and the write must not be strobed again (interface specification, section Resets meeting a request), so the run of five vectors must be halted, with ISSUE_COUNT at 5. Earlier writes held through ``reg_rst_n`` went to DESKEW, USER or a timing-set word, where a second strobe leaves the same value.
     - seed 4: 11 (run 151)
   * - ``test=dropped_request``
     - ``test=reg_reset``
     - A read of DESKEW 3 that a ``reg_rst_n`` pulse meets, held past the release and dropped without ``reg_ack`` at each of the first 16 falling ``reg_clk`` edges after it, then a read of USER raised once ``reg_ack`` is 0 and ``reg_req`` has been low for a ``reg_clk`` cycle. The new read must get ``reg_ack`` within 12 ``reg_clk`` cycles of its request or 24 of the release, whichever ends later, and must return USER. The first read is dropped before ``reg_ack`` in 9 of the 16 cases, and the part fails if fewer than 8 are. Earlier runs drop a request only at the reset itself, and the bridge's clear then ends its ``PORT_DROP`` state before the state's own exit.
     - seed 3: 104 (run 151)

Each new check was seen to fail on the mutant that it catches, in the mutated RTL of that draw, and the other runs passed there. The sign-off's own figure for the twelve runs on the RTL is 9.3 s, against 8.2 s in release 1.4 (runs 135 and 129), and the limit is 40 s. With the part of release 1.5 it is 7.6 s (run 138). With the two parts of release 2.0.1 it is 7.5 s at 8.0 ns, against 8.0 s for release 2.0 (runs 151 and 142). ``test=dropped_request`` reaches the exit of the bridge's ``PORT_DROP`` state, so coverage rises to 775 of 780 lines (99.359%) and 449 of 452 branches (99.336%).

On the RTL the flush of ``test=double_reset_flush`` dropped 18 to 22 of 303 vectors, with 25 to 29 filled before ``reg_ack``. With the bridge of release 1.4 put in, the part fails in 2 of its 10 cases (spacings of 91.0 and 86.9 ns), where the flush dropped 12 vectors and only 10 had been filled before ``reg_ack``, so it acted again after the host saw it done. Both come from ``tests/run_bench.sh test=cross_reset`` beside run 136.

Register bridge across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the bridge of release 1.4, two ``vec_rst_n`` pulses less than about 120 ns apart let the vector half leave its reset before the register half had seen the second pulse. In ``test=double_reset_read`` the read was then strobed once on each side of that reset, which passed, since a read has no side effect and ``reg_rdata`` kept the first answer. The same window could put the second strobe after ``reg_ack``, so that a held write took effect again after the host had seen it done, against section Register port handshake. For FLAGS, CTRL or FLUSH that is not harmless. The bridge of release 1.5 keeps each half in its clear until the other has cleared for the last pulse. Its vector half records a write strobed for the request that the host still holds, so that a ``reg_rst_n`` pulse does not make it strobe the write again, and its register half keeps a request that ``reg_ack`` has answered done through a ``vec_rst_n`` clear while the host holds it. The register half also takes and answers a request only while ``reg_req`` is high at the edge, and finishes one that the host has dropped without ``reg_ack`` (findings F1 and F2 of section Review of the bridge change). The interface specification, section Resets meeting a request, gives the outcomes that we check.

``make bridge-double-reset`` runs the bridge alone, with the core's ``vec_clk`` reset synchronizer and a register file model that ``vec_rst_n`` clears and that answers each strobe one to five ``vec_clk`` cycles later. Every read returns a value of its own, so ``reg_rdata`` names the read it came from. The host keeps to the handshake, samples ``reg_ack`` at its own ``reg_clk`` edges and moves its pins 1 ns after an edge. The testbench takes the ``reg_clk`` period, the host's delay and a factor on the host's limits on ``reg_ack`` from ``+reg_period_ns``, ``+host_delay_ns`` and ``+host_wait`` (25 ns, 1 ns and 1 unless given), names them in its log, and the check holds every log to them. Each sweep runs at all five latencies, and the units are dealt out to four simulator runs side by side. The sweeps run once with ``vec_clk`` at 8.0 ns and once at 8.5 ns (section The 125 MHz grade), and the check passes only when every count below is 0 in every sweep and every request that was held across a reset, or raised in the first ``reg_clk`` cycle after one, gets ``reg_ack`` within 24 ``reg_clk`` cycles of the later release.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - count
     - a case counts when
   * - strobe after ``reg_ack``
     - The register file is strobed after ``reg_ack`` rose and before the host raises its next request. A held request that a ``reg_rst_n`` pulse has reopened may be strobed again if it is a read, or a write with no strobe since the last ``vec_rst_n`` pulse.
   * - strobe or bus change while an access is open
     - A strobe, or a change of the address, data or write bit, comes between the edge that samples a strobe and the edge that samples ``bus_ack``.
   * - request without ``reg_ack``
     - ``reg_ack`` does not rise within 12 ``reg_clk`` cycles of ``reg_req`` or 24 of the later release, whichever ends later, with no limit while a reset is asserted, or does not fall within 12 cycles of the drop.
   * - request strobed twice
     - A request is strobed twice since its rise or since the last ``vec_rst_n`` assertion while the host held it, or, for a read, since the last ``reg_rst_n`` assertion while the host held it. A read strobed before the vector half has seen ``reg_rst_n`` (the bridge's ``vec_clear``) counts as before that pulse.
   * - ``reg_ack`` with no strobe, read data not from its own read
     - A write is answered with no strobe after the last ``vec_rst_n`` assertion while the host held it, or a read is answered with data that no read of its own address gave after the last pulse. An early ``reg_ack`` is exempt.
   * - dropped write strobed after the later pulse
     - A write that the host dropped before ``reg_ack`` is strobed after a ``vec_rst_n`` pulse that followed the drop.
   * - ``reg_ack`` rise in a ``vec_rst_n`` clear
     - ``reg_ack`` rises at the third ``reg_clk`` edge after a ``vec_rst_n`` assertion or later, before the bridge has left its clear. The end of the clear is read from the bridge's ``reg_clear``, at the first edge where it is 0 after it has been 1 following the latest assertion and both resets are released. A register half that never enters its clear keeps the window open.
   * - early ``reg_ack`` for an access not served before the pulse
     - ``reg_ack`` rises at the first or second ``reg_clk`` edge after the assertion (an early ``reg_ack``) for a write that was not strobed before it, or for a read whose ``reg_rdata`` is not a value read before it. Where a second pulse asserts inside the clear of the first, the early ``reg_ack`` is judged by what was served before the first.
   * - ``reg_ack`` high after the third edge
     - ``reg_ack`` is 1 just after the third ``reg_clk`` edge of any ``vec_rst_n`` assertion.
   * - second ``reg_ack`` for a held request
     - ``reg_ack`` rises again while the host holds a request that it has already answered, with no ``reg_rst_n`` pulse in between.

The sweeps are listed below with their results in run 136. On the RTL every count is 0. For the bridge of release 1.4, ``make bridge-double-reset-fault`` takes its sources from the commit of that release and passes only when the check fails there, with strobes after ``reg_ack`` in both the held-write and the held-after-``reg_ack`` sweeps. The bridge of ``bd700e1``, the last before the fix of findings F1 and F2, was run with ``BRIDGE_RTL`` pointing to its five sources.

.. list-table::
   :header-rows: 1
   :widths: 14 38 9 25 14

   * - sweep
     - drives
     - cases
     - release 1.4 (run 136)
     - ``bd700e1`` (run 136)
   * - held write
     - Two ``vec_rst_n`` pulses of 20 ns, the first 0 to 79.5 ns after ``reg_req`` and the second 0 to 119.5 ns after the first release, in steps of 0.5 ns, with a write held across both. Four ``reg_clk`` phases per latency.
     - 768,000
     - strobe after ``reg_ack`` in 25,950, strobed twice in 137,852
     - pass
   * - held read
     - The same with a read, in steps of 1 ns.
     - 48,000
     - strobe after ``reg_ack`` in 1,374, strobed twice in 8,572
     - pass
   * - ``reg_rst_n`` between
     - A ``reg_rst_n`` pulse of 2.7 or 26.1 ns, 0 to 36 ns after the first release, before the second ``vec_rst_n`` pulse.
     - 28,800
     - pass
     - pass
   * - ``reg_rst_n`` across
     - ``reg_rst_n`` from 0.3 to 23.9 ns before the first ``vec_rst_n`` assertion until 0 to 60 ns after the second release.
     - 43,200
     - pass
     - pass
   * - ``reg_rst_n`` after
     - A 20 ns ``reg_rst_n`` pulse 0 to 195 ns after the second release.
     - 33,600
     - strobe after ``reg_ack`` in 1,449, strobed twice in 19,006
     - pass
   * - dropped request
     - The host drops its write between the two pulses and raises a write to another address 1, 2, 4 or 8 ``reg_clk`` edges later.
     - 88,968
     - strobe after ``reg_ack`` in 892, bus change while open in 50, strobed twice in 6,171, ``reg_ack`` with no strobe in 28, dropped write strobed in 348
     - pass
   * - first cycle
     - A request raised in the first ``reg_clk`` cycle after the first or the second ``vec_rst_n`` pulse, or after a lone ``reg_rst_n`` pulse.
     - 72,000
     - strobe after ``reg_ack`` in 741, strobed twice in 4,310
     - pass
   * - pulse near ``reg_ack``
     - One 20 ns ``vec_rst_n`` pulse 0 to 299.75 ns after ``reg_req``, in steps of 0.25 ns, for writes and reads. The host drops ``reg_req`` as soon as it sees ``reg_ack``, or holds it 20 more ``reg_clk`` cycles.
     - 12,000
     - strobe after ``reg_ack`` in 3,880, second ``reg_ack`` in 3,880
     - pass
   * - held after ``reg_ack``
     - The host holds ``reg_req`` 0 to 24 ``reg_clk`` cycles after it sees ``reg_ack``, and one 20 ns pulse of ``vec_rst_n``, or of ``reg_rst_n``, asserts at 16 points per ``reg_clk`` cycle from the rise of ``reg_ack`` to the drop. After ``reg_rst_n`` the host waits for ``reg_ack`` again, and the read data must then come from a read after the pulse. In a third form the host holds 24 cycles, and a 20 ns ``reg_rst_n`` pulse follows the ``vec_rst_n`` pulse, falling 15 ns before its release to 305 ns after it in 34 steps. The next request is raised once ``reg_ack`` is 0 after the drop.
     - 57,440
     - strobe after ``reg_ack`` in 30,826, request without ``reg_ack`` in 1,265, strobed twice in 14,535, ``reg_ack`` with no strobe in 3,559, read data not its own in 3,577, second ``reg_ack`` in 11,164
     - pass
   * - dropped after one pulse
     - One ``vec_rst_n`` pulse of 17 to 25 ns meets a write 0.6 to 120.0 ns after ``reg_req``, on a grid of 0.625 ns over four ``reg_clk`` phases. The host drops the write 1 ns after one of the first 12 ``reg_clk`` edges after the release, keeps ``reg_req`` low 1 to 12 cycles and until it sees ``reg_ack`` at 0, and raises a write, or in a third of the cases a read, to another address. That request is alone or is met by a 20 ns ``reg_rst_n`` pulse 0.4 to 122.4 ns after its rise, in five steps.
     - 829,440
     - strobe after ``reg_ack`` in 67,306, request without ``reg_ack`` in 5,615, strobed twice in 238,500, ``reg_ack`` with no strobe in 31,692, read data not its own in 12,254, second ``reg_ack`` in 27,319
     - request without ``reg_ack`` in 5,159, ``reg_ack`` with no strobe in 30,542, read data not its own in 11,830

In run 136 the RTL passes all 1,981,448 cases. The check took 19.1 s of wall time at four jobs (75 s of processor time), and 28.8 to 34.7 s in three runs while other jobs kept about 11 of the machine's 15 cores busy, where the check without its two newest parts took 15.6 s. The fault target took 23.8 s. The longest time from the later release to ``reg_ack`` is 349.9 ns, 14.0 ``reg_clk`` cycles, in the ``reg_rst_n`` across sweep at latency 5, against the 24 cycles that the specification allows. On the bridge of release 1.4 it is 282.7 ns.

The sweep dropped after one pulse fails on the bridge of ``bd700e1`` in the ways of findings F1 and F2. In the first case that it reports, at latency 1, ``vec_rst_n`` is low from 0.6 to 17.6 ns after the rise of a write. The host drops the write and raises a write to another address at 166.4 ns, the dropped write is strobed at 195.55 ns, and its acknowledge raises ``reg_ack`` at 265.4 ns, which answers the second write with no strobe of its own. With a read in its place, the read is answered with data that no read of its own address gave. When ``reg_ack`` rises for the dropped write at an edge where the host has sampled it at 0 and raises its next request 1 ns later, that request never gets a ``reg_ack`` of its own. A mutated copy of the current bridge outside the repository, which takes a request from ``request_pin`` alone as before the fix of F1, fails the sweep in 4,340 cases. There the strobe of the dropped write sets ``served_pending`` while ``reg_req`` is already high again, and the next request is answered with no strobe or read of its own, with the ``reg_rst_n`` pulse of F1 or without it.

The sweeps also report what they reached, which is no fault. On the RTL, 1,974 cases of the pulse near ``reg_ack`` see an early ``reg_ack``, and in 3,858 the host still holds the answered request when the bridge leaves its clear. In the held-after-``reg_ack`` sweep the host still holds it then in 17,840 of the 31,440 cases with a ``vec_rst_n`` pulse, and every one of the 31,440 cases with a ``reg_rst_n`` pulse gets ``reg_ack`` again. In the sweep dropped after one pulse, 93,816 cases see an early ``reg_ack`` for the first write and in 52,821 the host still holds it, answered, when the bridge leaves its clear. On the bridge of release 1.4 both halves of that sweep fail. After ``reg_rst_n`` every held write is strobed again, and after ``vec_rst_n`` the answered request is served again once the clear ends, which can leave the next write answered with no strobe of its own.

Release 1.4 does not reach three of the counts, so each was seen to fail on a mutated copy of the bridge outside the repository, in the two newest sweeps. Leaving ``reg_ack`` as it was during the clear gives ``reg_ack`` high after the third edge (5,444 and 24,388 cases). A register half whose clear ignores ``vec_rst_n`` gives a rise in a clear (12,000 and 26,000). A port that raises ``reg_ack`` in its wait state without the acknowledge from the vector half gives an early ``reg_ack`` for an access not served before the pulse (2,979 cases of the pulse near ``reg_ack``).

The pulse near ``reg_ack`` sweep was first written against an earlier wording of section Resets meeting a request, which said that ``reg_ack`` would not rise after such a pulse. It then ran alone, as a listed miss, and failed on this RTL with a ``reg_ack`` with no strobe in 500 of 6,000 cases and read data from before the pulse in 468. The bridge of release 1.4 gave 510 and 500. In each of those cases ``reg_ack`` rose at the first or second ``reg_clk`` edge after the assertion for an access that was served before it. The register half sees ``vec_rst_n`` only through its synchronizer, two ``reg_clk`` edges late, so it cannot stop an acknowledge that is already on its way. The specification was corrected to allow that rise, with ``reg_ack`` falling by the third edge, and the sweep now holds the corrected wording inside the check. Its half in which the host drops at once repeats the old drive, and run alone on the RTL it reaches the same 968 early acknowledges, none of them counted.

When the host holds an answered write through a ``vec_rst_n`` pulse and then a ``reg_rst_n`` pulse, the bridge strobes the write once more and raises ``reg_ack`` again. The ``vec_rst_n`` pulse has cleared what the write changed, together with the bridge's record of the strobe, and the specification now gives this outcome, so that the write is strobed once counted from the last ``vec_rst_n`` pulse. The third form of the held-after-``reg_ack`` sweep holds it to that. Every write of the form must get ``reg_ack`` again with exactly one strobe after the ``vec_rst_n`` pulse, and the RTL passes all 5,440 cases. A copy of the bridge whose record of the strobe survives ``vec_rst_n`` answers all 2,720 writes of the form with no strobe, and fails.

``make bridge-reg-bound`` runs the same sweeps with ``reg_clk`` just above and just below two ``vec_clk`` periods, the bound that the interface specification gives in section Resets meeting a request for telling a held request from a new one. Its host moves its pins 0.2 ns after an edge and waits twice the specified cycles for ``reg_ack``, since those cycles are given for 25 ns, and the time from the later release to ``reg_ack`` is reported but not judged. The target passes when every count is 0 above the bound and some request is taken for another below it. It characterises the bridge outside its specified periods, so it is not one of the project checks. In run 150 it gave the following.

.. list-table::
   :header-rows: 1

   * - ``vec_clk``
     - above the bound
     - below the bound
   * - 8.0 ns
     - 16.5 ns, every count 0 in 2,016,496 cases
     - 15.5 ns, 108 new requests answered with no access of their own in 2,020,636 cases
   * - 8.5 ns
     - 17.5 ns, every count 0 in 2,011,976 cases
     - 16.5 ns, 180 in 2,016,496 cases

Every failing case lies in the sweep dropped after one pulse, where the host drops a write that a reset met and keeps ``reg_req`` low for exactly one ``reg_clk`` cycle. The bridge still strobes the dropped write and records it in ``served_pending`` at the third rising ``vec_clk`` edge after the ``reg_clk`` edge that took it, and clears that record only where ``reg_req`` was low two ``vec_clk`` edges before. The low must therefore cover the second rising ``vec_clk`` edge after the taking edge, which holds at every phase only when the ``reg_clk`` period exceeds two ``vec_clk`` periods less the host's delay. Otherwise the next request is answered through ``strobe_skipped``: a write gets ``reg_ack`` and is never done, and a read returns the data of the read before. Steps of 0.25 ns put the threshold within that rule for host delays of 0.1 and 1 ns at both periods, so the specification's bound is exact for a host that moves at the edge. With the bridge check's own host of 1 ns the reviewer's points of finding F3 (15.5 ns at 8.0 ns, 16.5 ns at 8.5 ns) still pass. ``make bridge-reg-bound-fault`` runs the target on a bridge with one more flop ahead of ``u_request_sync``, which fails above the bound, and on one with the flop ahead of ``u_reg_req_sync``, which takes no request for another below it, and passes only when both fail.

New checks
----------

These checks follow the interface specification, sections Counted loops, Match loops, In-flight queue and round trip, Control and Resets.

- Long round trip. The pin electronics do not see ``vec_rst_n``, so the 56 beats owed at the reset come back up to 245 edges after the release. STATUS.DRAINING must stay 1 for 256 cycles, the START written at once must wait for it, and the new run must match the model in every compare, fail count, capture entry, flag and match exit.
- Cross-domain reset. ``reg_ack`` may fall only at a rising ``reg_clk`` edge after ``vec_rst_n`` asserts, and must be 0 within four ``reg_clk`` edges even after a pulse of 4 cycles. After a ``reg_rst_n`` pulse at any point of a ``vec_clk`` cycle, the DESKEW or timing-set word that was being written holds its old or its new value, every other DESKEW word, USER and the neighboring timing-set words are unchanged, and STATUS.RUNNING stays 1. A zero-delay simulation cannot load part of a register, so the second half passes on any design, and the reset simulation on the netlist covers the strobes themselves.
- Prefetch after a stop. A START without FLUSH issues the vectors left behind from address 0, with the offending vector of a pattern error first. ISSUE_COUNT and the addresses of the first capture entries are checked against fixed values as well as against the model.
- Match loop before the closing HALT. The loop must run to a match and to a timeout, and the run must end with HALTED. A run still going after 3,000 cycles is reported as a hang and stopped.

The literal sequences are written in the test, not taken from the model. Vectors 0 to 9 are plain NEXT vectors, and each sequence is checked with no idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - vectors from v10
     - issued from v10
   * - LOOP_BEGIN 1, NEXT, LOOP_END, NEXT, HALT
     - v10 v11 v12 v10 v11 v12 v13 v14
   * - MATCH_BEGIN t = 2 with ``cond`` 1, MATCH_END, NEXT, HALT
     - v10 v11 v10 v11 v10 v11 v12 v13
   * - MATCH_BEGIN t = 1 with ``cond`` 0, NEXT, HALT
     - v10 v10 v11 v12
   * - MATCH_BEGIN t = 2 with ``cond`` 3, NEXT, NEXT, MATCH_END, NEXT, HALT
     - v10 to v13 three times, v14 v15
   * - MATCH_BEGIN t = 0 with ``cond`` 3, NEXT, NEXT, MATCH_END, NEXT, HALT, all match-flagged and passing
     - v10 v11 v12 v13 v14 v15, with MATCH_TIMEOUT set
   * - LOOP_BEGIN 2, the same match loop, LOOP_END, NEXT, HALT
     - v10 to v15 three times, v16 v17, with MATCH_TIMEOUT set

The timeouts of 0 run at round trips of 1 and 250. No beat can return within the one pass, so every loop must end by timeout even though every beat would match.

Reset simulation on the netlist
-------------------------------

``make reset-sim`` runs ``scripts/reset_sim.py`` on a netlist, by default the routed one. After the power-up sequence it writes timing-set words through the register port and asserts each reset alone in the middle of them. Each reset falls at four points after the ``vec_clk`` edge that raises a write strobe at a timing-set SRAM, and at 14 points spread over the access. Then ``vec_rst_n`` falls at five points of a ``reg_clk`` cycle while ``reg_ack`` is 1.

The script finds the four macros under ``u_formatter`` in the netlist and generates a small module that brings out their pins. From the first write on, every change is timed against its own clock:

- ``A_MEN``, ``A_WEN`` and ``A_REN`` may change only at a rising ``vec_clk`` edge.
- ``A_ADDR``, ``A_DIN`` and ``A_BM`` may also change between edges, but only while ``A_MEN`` is 0 for the edge that follows.
- ``reg_ack`` may change only at a rising ``reg_clk`` edge while ``reg_rst_n`` is high.

The check fails on any change off its edge, and also when fewer than 20 write cycles reach the macros, fewer than 8 write strobes or 5 acknowledges are cut by a reset, or any control output is unknown. ``make reset-edge-fault`` rewires the reset pin of the ``reg_ack`` register to ``vec_rst_n`` in a copy of the netlist, and passes only when the check then fails on ``reg_ack``.

Seen to fail
------------

The new checks were first run on the RTL of commit 6536028, before the drain, the cross-domain reset and the HALT rule were changed. The runs and the reset simulation below failed there, and the prefetch, sequence and timeout checks passed. All pass on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - first failing lines on 6536028
   * - ``test=long_trip_reset``, run alone
     - ``the first vector left at edge 1514, issued within the drain (first allowed edge 1703)``

       ``STATUS.DRAINING fell 91 cycles after the release, not 256``

       ``address 30 issued at edge 1574 with 64 queue entries held``
   * - ``test=cross_reset``
     - ``reg_ack changed at 13866.650 ns, 0.450 ns after the last rising reg_clk edge``
   * - ``test=match_at_end``, run alone
     - ``three-vector match loop and HALT, round trip 1, match: still running after 3000 cycles with nothing left to fill, 3 vectors issued, last one at edge 834``
   * - ``make reset-sim`` on the synthesized netlist
     - ``FAIL reset_sim: u_formatter.u_sram_0.u_macro A_MEN changed 0.700 ns after a rising vec_clk edge at 7021.700 ns (vec_rst_n alone in timing-set writes)``

The whole ``test=vec_reset`` run failed earlier on the same drain, with ``the first vector left at edge 4706, issued within the drain (first allowed edge 4895)``, and ``test=match_edges`` failed on the same hang as its HALT part. The third line of the round trip part shows the cause. Late beats of the old run had already freed queue entries in the design, so it issued while the bench still counted 64 entries held. In the reset simulation, 13 pin changes of two timing-set macros and all 5 ``reg_ack`` changes fell off their clock edge. Only the ``vec_rst_n`` phases failed. The ``reg_rst_n`` phases passed on the old netlist as well.

The three parts of release 2.1 were first run on the RTL of ``35fff52``, before the sequencer was mended, at ``COMPARE_DEPTH`` 64 and 32, and failed there at both depths. They pass on the mended RTL (run 155).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - failing lines on ``35fff52``
   * - ``test=match_end_stop``
     - ``FLAGS.MATCH_TIMEOUT ... expected 00000002, read 00000000``

       ``FLAGS read with reg_req raised 8 cycles after the last pass issued, while v1 waits for room: MATCH_TIMEOUT 0``

       ``STOP written 9 cycles before a matching beat, stopped with v1 waiting: STATUS.LAST_MATCH ... expected 00000008, read 00000000``
   * - ``test=match_fill_sweep``
     - ``1 idle cycles before v2 at position 42`` with the transfer at the critical edge, and ``2 idle cycles before v10 at position 15`` with two transfers in a row in the counted loop
   * - ``test=start_flush``
     - ``STATUS.RUNNING and PREFETCH_COUNT ... expected 00000001, read 00010000``, a new PATTERN_ERROR, and ``issued v17, 1 vectors in all, 6 expected`` after the STOP while MATCH_BEGIN waited

Measured figures
----------------

The figures below come from the bench check of the sign-off. In run 160 all twelve runs at 8.0 ns took 9.1 s of simulation together, and the bench check 45 s with the build. The same sign-off ran them again on the synthesized and the final netlists (gatesim), and every run passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measured
     - required
   * - ``vectors_per_cycle``
     - ``test=workload``
     - 1.000000 (20,142 vectors in 20,142 cycles, 201 match exits)
     - 1.0
   * - ``strobe_to_edge_cycles``
     - ``test=workload``, ``test=match_edges``
     - 5
     - at most 7

Issue rate of ``test=round_trip`` at 8.0 ns (run 160):

.. list-table::
   :header-rows: 1

   * - round trip (edges)
     - vectors per cycle
     - idle cycles
   * - 2
     - 1.0000
     - 0
   * - 58
     - 1.0000
     - 0
   * - 59
     - 0.9850
     - 34
   * - 60
     - 0.9705
     - 68
   * - 120
     - 0.5145
     - 2,108

The run fails if a round trip of 58 or less loses a cycle, or if a longer one runs at full rate.

Coverage and mutants
--------------------

The figures below are those of the release sign-off of release 2.1, run 160.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - made by
   * - line coverage
     - 99.4% (780 of 785)
     - ``signoff run signoff/batiste_fmt.toml --only coverage``
   * - branch coverage
     - 99.3% (454 of 457)
     - same run
   * - mutants, all modules
     - 27 of 30 caught (1 set aside by rule)
     - ``signoff run signoff/batiste_fmt.toml --only mutants``
   * - mutants, control logic
     - 19 of 20 caught
     - same run

The lines and branches not reached are the default arm of the register bridge's bus state machine and of the access state machine of the register file, which no input reaches, and one arm of the sequencer's skip split. That arm is taken when a branch inside a loop skips exactly the vectors already written to the ring, so that none is left to take from the prefetch, and no run builds that case. The exit of the bridge's ``PORT_DROP`` to idle, which release 2.0 left to the bridge check, is now reached by ``test=dropped_request`` (section Checks from the mutant draws, run 151).

The 125 MHz grade
-----------------

Release 2.0 is a speed grade of 125 MHz. ``vec_clk`` runs at 8.0 ns in place of 8.5 ns, ``reg_clk`` stays at 25 ns, and the RTL is that of release 1.5. ``design.json`` gives ``vec_clk`` 8.0 ns, and the sign-off adds that period to every run after the run's own plusargs. No run has a period of its own, and a run started by hand without ``+period_ns`` also works at 8.0 ns. The same bench serves the 8.5 ns grade with ``+period_ns=8.5``.

Three parts of ``test=cross_reset`` need a given phase between the clocks: ``test=ack_fall`` asserts ``vec_rst_n`` just before a rising ``reg_clk`` edge that comes 0.45 to 7.95 ns after a rising ``vec_clk`` edge, ``test=double_reset_read`` releases its first pulse at a phase of 2.95 to 3.95 ns, and ``test=double_reset_flush`` starts its FLUSH and its USER write at fixed phases. Release 2.0's bench waited for the free-running clocks to come within 0.1 ns of each phase, which at 8.0 ns against 25 ns never happens for some of them, so ``test=cross_reset`` ran at 8.5 ns only (run 142). The bench now moves ``reg_clk`` to each phase, as a board's clocks drift. With the port idle and both resets released, it lengthens one low half of ``reg_clk`` by less than a ``vec_clk`` period, so that a chosen rising edge comes exactly the wanted time after a rising ``vec_clk`` edge. No ``reg_clk`` cycle becomes shorter than 25 ns. The log gives the phase reached in each case. A phase that cannot exist at the period, an edge that comes elsewhere, a move with an access open or a reset in flight, and a case whose timing edge has passed each fail at once with a bench mismatch. In run 149 all 26 placed edges came at their phases at both periods, and at 8.5 ns every reset edge of ``test=cross_reset`` met both clocks at the phase of release 2.0's bench. The twelve runs of release 2.1's bench passed at 8.5 ns too, with 26 of 26 edges at their phases (run 160).

Each of the three parts fails at both periods on the mutant or bridge that it was added for, except ``test=double_reset_read``, which catches the bridge of release 1.4 with ``read_done`` taking the acknowledge in any port state at 8.5 ns only. Its pulse spacings were chosen at 8.5 ns for that bridge's window, and at 8.0 ns none of its four cases opens it. The bridge of release 1.5 has no such window, so the part still checks the specification at both periods, but at 8.0 ns it is a weaker probe (run 149).

The bridge check runs its ten sweeps once for each period, each in a folder of its own. The testbench takes the period from ``+vec_period_ns`` and names it in its log, and the check fails when a period is missing from the logs, incomplete or failing. The bus rule jobs by ratio take the period from ``--vec-period`` of ``tests/formal/mutant_proof.py``. At 8.0 ns, 8 ``reg_clk`` cycles take exactly 25 ``vec_clk`` cycles, so a ``reg_clk`` cycle holds three rising ``vec_clk`` edges, and four at most once in 8 cycles, where the first clock edge after the cycle starts and the last one up to its end are rising ``vec_clk`` edges. The model of 8.5 ns never allows four, so a proof under it says nothing about 8.0 ns.

Every other job of ``tests/formal/mutant_proof.py`` that reads the register bridge runs at both periods too, with ``make bridge-proofs``, which puts each period's work in the folder of the bus rule jobs (``build/formal/vec_8.0`` and ``vec_8.5``) and fails unless every job gives its expected outcome at both. The miters and bounded searches at the real periods already took the period. The two testbenches of the reset-phase sweeps take it from ``+vec_period_ns`` and accept 8.0 and 8.5 ns only, and at 8.0 ns ``reg_clk`` starts 3.85 ns in, so that a ``reg_clk`` edge still follows a ``vec_clk`` edge by 0.35 ns for the glitch case. The two sweeps on the block's bench take the period as ``+period_ns``, and a sweep counts only when each of its logs names the period. In run 150 every job gave the outcome at 8.5 ns that it gave in run 136, with the same frames, steps and counts, and at 8.0 ns every job gave its expected outcome except ``bridge_bus_rule``, which gave no answer at either period, ``reg_cleared_free``, which found no difference at either, and ``busy_window_sweep``. Run 154 appended 40 cases to ``busy_window_sweep`` that place ``reg_clk`` at eight phases against ``vec_clk``, and with them it finds its difference at 8.0 ns as well. Two outcomes changed with the period in run 150:

.. list-table::
   :header-rows: 1

   * - job
     - expected
     - ``vec_clk`` 8.0 ns (run 150)
     - ``vec_clk`` 8.5 ns (run 150)
   * - ``reg_view_meta``
     - differ
     - ``bus_request`` differs at step 55, 9 s
     - no difference in 60 steps, 168 s
   * - ``busy_window_sweep``
     - differ
     - same in all 30 cases, and changes 34 of 70 cases in run 154
     - changes 30 of 30 cases, and 65 of 70 cases in run 154

The other figures at 8.0 ns are in run 150. The bounded searches reach their differences in fewer steps at 8.0 ns (``vec_sync_meta`` and ``vec_sync_held`` at step 55 in 13 s, against step 62 in 1,096 and 473 s at 8.5 ns), and the sweeps change about as many cases at both periods, except ``reg_cleared_free_overlap`` (2 of 1,600 cases at 8.0 ns, 18 at 8.5 ns) and ``reg_view_meta_overlap`` (207 and 505).

The figures of runs 142 and 149 on the RTL of release 1.5 are the following.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - ``vec_clk`` 8.0 ns
     - ``vec_clk`` 8.5 ns
   * - bench runs, run 142 (``test=cross_reset`` at 8.5 ns in both)
     - 12 of 12 pass
     - 12 of 12 pass
   * - bench runs, run 149 (``test=cross_reset`` at each period)
     - 12 of 12 pass, 9.76 s of simulation (the sign-off's figure)
     - 12 of 12 pass
   * - ``vectors_per_cycle`` / ``strobe_to_edge_cycles``
     - 1.000000 (20,142 vectors) / 5
     - 1.000000 (20,284 vectors) / 5
   * - line and branch coverage
     - 99.103% (773 of 780), 99.115% (448 of 452)
     - the same in run 138
   * - mutants, all / control
     - 27 of 30 / 19 of 20, survivors 1, 2, 12 and 105
     - the same in run 136
   * - bridge check
     - 0 faults in 1,981,448 cases, ``reg_ack`` at most 324.90 ns (13.0 ``reg_clk`` cycles) after the later release
     - 0 faults in 1,981,448 cases, at most 349.90 ns (14.0 cycles)
   * - bridge check on the bridge of release 1.4
     - fails, a strobe after ``reg_ack`` in 19,205 held write cases
     - fails, in 25,950
   * - ``bridge_bus_rule_ratio`` / ``bridge_bus_rule_free_host`` / ``vec_echo_meta_bus_rule``
     - equal (11 s / 14 s / 10 s)
     - equal (14 s / 43 s / 8 s)
   * - ``bridge_bus_rule_ratio_unheld``, which must fail
     - differs at frame 44
     - differs at frame 58

The bench figures at 8.5 ns come from the bench that the same sign-off run built, run by hand at that period. Coverage and the mutant draw were taken at 8.0 ns only, and they equal those of release 1.5, with the same lines, branches and survivors left. The bridge check takes about a minute for both periods on four simulator runs, against 33 s for 8.5 ns alone on the same machine.

Mutant draws
------------

The sign-off draws its mutants from the text of each expression, so its own draw stays the same from run to run, while ``--seed`` gives another. A testbench that another draw finds short has gaps, whichever draw the sign-off takes, so we measure six further draws (seeds 1 to 6) beside the sign-off's own. Release 1.4.1 measured them on the RTL of release 1.4, with the testbench of release 1.4 (run 132) and with the grown one (run 133). Release 1.5 changed the register bridge and its reset crossing, which moves the draws, so release 2.0.1 measured them again on the RTL of release 2.0, with the testbench of release 2.0 and with that of release 2.0.1 (run 151). The sequencer of release 2.1 moves them once more, and release 2.1 measured them on its own RTL and testbench (run 159). On one RTL every draw holds the same mutants whatever the testbench.

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.4, all / control
     - release 1.4.1, all / control
     - release 2.0, all / control
     - release 2.0.1, all / control
     - release 2.1, all / control
   * - sign-off
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - seed 1
     - 27 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - seed 2
     - 27 of 30 / 13 of 20
     - 28 of 30 / 14 of 20
     - 29 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
   * - seed 3
     - 24 of 30 / 18 of 20
     - 25 of 30 / 19 of 20
     - 25 of 30 / 18 of 20
     - 25 of 30 / 19 of 20
     - 24 of 30 / 19 of 20
   * - seed 4
     - 24 of 30 / 18 of 20
     - 25 of 30 / 19 of 20
     - 24 of 30 / 19 of 20
     - 25 of 30 / 19 of 20
     - 25 of 30 / 19 of 20
   * - seed 5
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - seed 6
     - 27 of 30 / 14 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 16 of 20

The release 2.0 figures of the sign-off's draw come from run 142, and those of the six further draws from the bench of release 2.0 in run 151. The release 2.1 figures come from run 160 (sign-off) and run 159. The bars are 26 of 30 and 14 of 20. Seeds 3 and 4 stay below the first bar. On the RTL of release 2.1 their survivors over all modules are seed 3: 7, 10, 14, 19, 27 and 30 and seed 4: 2, 9, 10, 16 and 30, and each has a proof or a reason in section Surviving mutants. Seed 3: 7 and 10 rest on an argument that no job has proved.

Of the 33 survivors of the six draws on the RTL of release 2.1, 31 are mutants that survived in run 151, some under other numbers (seed 3: 27 and 30 were 26 and 29). Two are new to the draws, and both are proved invisible at the outputs that they reach:

- Seed 3: 19, ``match_now`` stuck at 0 in the ``~match_now`` term of ``ring_read_head``, is the mutant of the job ``seq_ring_head_match``, which proves on the RTL of release 2.1 that no loop return is planned while a match loop is active (PDR, 11 s). It takes seed 3 from 25 to 24 of 30.
- Seed 6: 99, the second stage of the ``reg_req`` synchronizer on the ``vec_clk`` side without its reset. That stage loads the first stage's 0 at the first edge after the release, while ``vec_clear`` holds the vector half for at least three more edges, and ``request_seen`` acts only without ``vec_clear``. The job ``request_sync_free_ratio`` proves the bridge's bus outputs equal with the clocks by ratio at 8.0 and 8.5 ns, and ``request_sync_high_ratio``, the stage stuck at 1, differs at both (run 159).

The sequencer and prefetch jobs of the mutant proofs ran again on the RTL of release 2.1, and each gave its expected outcome (run 159). ``seq_match_start_unread`` gave no answer in 1,800 s while a layout and a sign-off shared the machine, and proved its invariant in 27 s when run again alone.

Surviving mutants
-----------------

Four mutants survive the sign-off's draw in run 136, on the RTL of release 1.5, whose register bridge serves each request once across resets. Three of them survived in runs 106, 107 and 135 as well. The fourth of those runs, ``u_reg_bridge.u_reg_reset_cross.target_cleared_n`` stuck at 0, is now caught by ``test=cross_reset``, and ``u_reg_bridge.u_vec_reset_cross.u_echo.meta`` stuck at 0, new in this draw, survives in its place. We measured each one with ``make mutant-proofs``, which runs ``tests/formal/mutant_proof.py`` on a copy of the RTL that carries the mutation. The RTL itself is never changed. The jobs that read the register bridge, and the five that rest on its bus rule, ran in run 136 on the RTL of the release, with the bridge of commit 35fff52. That bridge keeps an answered request done through a ``vec_rst_n`` clear while the host holds it, takes a request and its acknowledge only while ``reg_req`` is high, and finishes a dropped request without ``reg_ack``. The draw itself was not repeated on it. On the RTL of release 2.0 with the testbench of release 2.0.1 the sign-off's draw leaves the same four survivors (run 151).

Most jobs are miters. The RTL and the mutated copy run side by side on shared inputs, every output is compared at every step, and every register starts at 0, as in the mutant check. The SRAM macros are cut out. Their outputs are free inputs shared by both sides, and their input pins are compared as outputs, so a mutant that only changed an SRAM access would still be found. The kit's clock gate and multiplexer are replaced by functional models. Clocks, latches and asynchronous resets are modelled on one global step, so a reset may assert or release at any point of a clock cycle. Where a miter is too deep for the solver, a job proves an invariant of the RTL alone, or a testbench sweeps the reset phases on the register bridge and compares the times of ``reg_ack``. A sweep proves nothing and is reported as a sweep.

The jobs assume the following and nothing more:

- A ``vec_rst_n`` pulse spans at least two rising ``vec_clk`` edges (interface specification, section Resets).
- Formatter job: the register file never raises a timing-set request in a cycle where the issue register holds a vector (interface specification, section Timing-set and capture windows), and the strobe from the register bridge is low from the second ``vec_clk`` edge of a reset on. ``vec_clk``, the bus from the bridge and all engine inputs are otherwise free.
- Prefetch job: the sequencer pops the head only while it is valid, and raises no second skip while the first one still waits for fill. A skip outside loops comes from a BRANCH taken from the prefetch head, which stays empty until the skip ends.
- Bridge jobs: ``vec_clk`` runs at 8.5 ns or at 8.0 ns, each job once at each period (section The 125 MHz grade), and ``reg_clk`` at 25 ns, at a free phase, on a grid of 0.25 ns. ``reg_rst_n`` and the register port are free, and so are ``bus_ack`` and ``bus_read_data`` in the miters. The held address, data and write bit toward the register file are compared only where ``bus_request`` is 1, the only time the register file reads them. The model by ratio allows two rising ``vec_clk`` edges in one ``reg_clk`` cycle at most once in 17 cycles at 8.5 ns, and four at most once in 8 cycles at 8.0 ns, as at the real periods, and places the other edges more freely, so a proof there holds for the real periods, but a difference must still be shown at them. The sweep holds ``reg_req`` high across each reset and answers every strobe one ``vec_clk`` cycle later, as the register file does for a plain register.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - mutant
     - logic enclosed
     - result (run 136)
   * - ``rtl/fmt_formatter.sv:193``, ``u_formatter.g_dout[3].dout`` is never reset
     - formatter and register file
     - Equal, proved without a bound in 59 s. A value left in the register from before a reset is never used, as argued.
   * - ``rtl/fmt_reset_sync.sv:12``, ``u_reg_bridge.u_vec_side_reset_sync.meta`` is never reset
     - register bridge
     - Visible. The bounded search finds ``bus_request`` differing at step 62 (1,125 s), for a request raised during the power-up. In the sweep, after a 200 ns ``vec_rst_n`` with a request waiting, ``reg_ack`` rises 25 ns early in 34 of 100 phases (215.60 ns after the release instead of 240.60 ns). After a 20 ns pulse and after every ``reg_rst_n`` pulse the times are unchanged.
   * - ``rtl/fmt_sync.sv:11``, ``u_reg_bridge.u_vec_reset_cross.u_echo.meta`` stuck at 0
     - register bridge
     - Visible. In the sweep, after a 20 ns ``vec_rst_n``, ``reg_ack`` rises 25 ns early in 32 of 100 phases and 50 ns early in 4 (220.10 ns after the release instead of 245.10 ns in the first), and the other pulses leave the times unchanged. In the sweep of a ``reg_rst_n`` and a ``vec_rst_n`` pulse close together it changes 67 of 1,600 cases, and with the clocks modelled by ratio the miter differs at frame 46 (42 s). ``make bridge-double-reset`` passes on it, and the bus rule holds on it by ratio (``vec_echo_meta_bus_rule``, 9 s).
   * - ``rtl/fmt_prefetch.sv:130``, bit 8 of ``available_base - 10'd1`` stuck at 0
     - fill port and prefetch
     - Equal. A 6-step induction proves that the bit is 0 in every cycle that selects it, so the mutant never acts.

The second and third mutants show at the ports, but only in the time ``reg_ack`` takes after a reset, which the interface specification bounds only from above (24 ``reg_clk`` cycles after the later release for a request held across resets). It asks only that a request raised during a reset is served after both resets are released. No test drawn from it can tell either mutant apart, so we wrote none, and both stay survivors.

For the second mutant, after a long ``vec_rst_n`` the echo from the register side has already fallen when the pin is released, so the vector side's release flag rises as soon as its view of the register side's release has passed two flops and the one behind them, all three reset by that synchronizer. Without the reset of the first stage the synchronizer lets go one ``vec_clk`` cycle early, and where a ``reg_clk`` edge falls within that cycle, the register side leaves its clear one ``reg_clk`` cycle early.

The third mutant lets the vector side raise its release flag without waiting for the echo from the register side. By our reading of the RTL the flag also waits for the register side's release to pass the view and the flop behind it, so after a ``vec_rst_n`` pulse of two ``vec_clk`` edges it stays low for more than seven ``vec_clk`` cycles, in which ``reg_clk`` rises at least twice, and the register side clears for the pulse without the echo. After a short pulse the echo of the register side's clear can still read high when that flop rises, and there the design holds the flag and ``reg_ack`` one or two ``reg_clk`` cycles longer than the mutant.

The mutant that this one replaces, ``u_reg_bridge.u_reg_reset_cross.target_cleared_n`` stuck at 0, now holds the vector side's release flag low for good, since the flag waits for that flop, so the bridge never leaves its clear and no request is answered. Its jobs differ: at the real periods at frame 115 in 66 s (``reg_cross_echo``, which gave no answer in run 107), by ratio at frame 46, and in the sweep no ``reg_ack`` comes in any of the 1,208 cases.

Each kind of job was seen to fail on a mutant that changes the ports:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - job and mutant
     - result (run 136)
   * - formatter miter, ``u_formatter.g_output[7].lane`` never reset
     - difference in frame 11
   * - bridge search and sweep, ``u_reg_bridge.u_vec_side_reset_sync.held`` stuck at 0 (caught by ``test=deskew``)
     - ``bus_addr`` differs at step 62 (481 s), and no ``reg_ack`` in any of the 1,208 cases
   * - bridge miter with the clocks by ratio, the same mutant
     - difference in frame 46
   * - prefetch miter, bit 8 of ``available_base - 10'd1`` stuck at 1
     - difference in frame 11
   * - prefetch invariant, the same check on bit 0
     - fails at step 9

Survivors of the further draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six further draws of section Mutant draws leave 33 survivors on the testbench of release 2.0, all different mutants (run 151). Thirty of them survived the draws on the RTL of release 1.4 as well, some under another number, since the bridge change moved the draws. Seed 3: 14 is seed 2: 14 of those draws in another form. Since release 1.5 the hold term of the reset crossing also takes ``source_allow``, which the register half's crossing ties to 1, so ``!echo`` stuck at 1 there leaves the same logic as the hold stuck at 1. Seed 3: 104 and seed 4: 11 lie in logic that release 1.5 added to the bridge, and two new parts of ``test=reg_reset`` catch them. Each other survivor is answered below by a job of ``make mutant-proofs`` or by a reason.

Every job of ``make mutant-proofs``, and the two bounded searches that run only by name, ran again in run 151 on the RTL of release 2.0, with ``vec_clk`` at 8.5 ns in the bridge's clock models. Each gave the outcome and, for a difference, the frame, step or case count of run 136 on the bridge and of run 134 elsewhere. ``make bus-rule-proofs`` proved the bus rule again at both periods. The bridge jobs other than those of the bus rule were not run at 8.0 ns (section The 125 MHz grade). A caught mutant fails ``test=reg_reset`` in the mutated RTL of its draw, and no other run changes. The draws' own numbering is kept, and the last column gives the number of the same mutant in the draw on the RTL of release 1.4 (the sign-off draw's four survivors are those above).

.. list-table::
   :header-rows: 1
   :widths: 11 37 38 14

   * - draw: number
     - mutant
     - answer
     - release 1.4 draw
   * - seed 1: 2
     - ``rtl/fmt_reg_bridge.sv:114``, ``port_state == PORT_WAIT`` stuck at 1 in ``read_done``
     - proved invisible, ``read_done_state``
     - seed 1: 2
   * - seed 1: 3
     - ``rtl/fmt_sequencer.sv:632``, bit 15 of ``v_address`` inverted into ``m_start``
     - proved invisible, ``match_start_bit15``
     - seed 1: 3
   * - seed 1: 90
     - ``rtl/fmt_sequencer.sv:632``, ``match_opening`` stuck at 0 as the load condition of ``m_start``
     - proved invisible, ``seq_match_start_unread``
     - seed 1: 90
   * - seed 1: 94
     - ``rtl/fmt_reg_bridge.sv:227``, ``~vec_clear & (bus_state == BUS_WAIT)`` stuck at 1 in ``bus_done``
     - proved invisible, ``bus_done_state``
     - seed 1: 94
   * - seed 1: 102
     - ``rtl/fmt_prefetch.sv:163``, the instruction SRAM read at a FLUSH
     - proved invisible, ``flush_read``
     - seed 1: 102
   * - seed 2: 24
     - ``rtl/fmt_formatter.sv:193``, ``g_dout[2].dout`` never reset
     - proved invisible, ``dout2_reset``
     - seed 2: 24
   * - seed 2: 92
     - ``rtl/fmt_sequencer.sv:624``, ``start`` stuck at 1 in the logic of ``m_start``
     - proved invisible, ``seq_match_start_unread``
     - seed 2: 91
   * - seed 2: 96
     - ``rtl/fmt_sequencer.sv:422``, the PLAN_ITER arm of ``distance_base`` stuck at 0
     - proved invisible, ``seq_match_start_unread``
     - seed 2: 95
   * - seed 2: 99
     - ``rtl/fmt_sram_1p64x64.sv:15``, read enable of ``u_formatter.u_sram_2`` high during its writes
     - proved invisible, ``sram2_read_through_write``
     - seed 2: 98
   * - seed 2: 105
     - ``rtl/fmt_regs.sv:88``, ``state == STATE_IDLE`` stuck at 1 in ``request``
     - proved invisible under the bus rule, which ``bridge_bus_rule_ratio`` proves, ``request_while_open``
     - seed 2: 104
   * - seed 2: 107
     - ``rtl/fmt_reset_cross.sv:45``, ``u_reg_reset_cross.target_cleared_n`` never reset
     - not testable from the specification: ``reg_ack`` 25 ns late after a ``reg_rst_n`` and a ``vec_rst_n`` pulse close together (below)
     - seed 2: 106
   * - seed 3: 7
     - ``rtl/fmt_prefetch.sv:157``, bit 8 of ``available_base`` inverted in the HALT term of ``reach_next``
     - invisible by argument, not proved (below)
     - seed 3: 7
   * - seed 3: 10
     - ``rtl/fmt_clock_gate.sv:9``, the clock of in-flight entry 8's clock gate inverted
     - invisible by argument, not proved (below)
     - seed 3: 10
   * - seed 3: 14
     - ``rtl/fmt_reset_cross.sv:26``, ``!echo`` stuck at 1 in ``u_reg_reset_cross.source_released``
     - not testable from the specification: ``reg_ack`` 25 ns early after a ``reg_rst_n`` and a ``vec_rst_n`` pulse close together (below)
     - seed 2: 14, in another form
   * - seed 3: 26
     - ``rtl/fmt_formatter.sv:339``, ``issue_valid | valid_e2 | valid_e3`` stuck at 0 in ``formatter_busy``
     - not testable from the specification (below)
     - seed 3: 26
   * - seed 3: 29
     - ``rtl/fmt_regs.sv:145``, ``tset_start`` stuck at 1 in the window gate's enable
     - proved invisible under the bus rule, ``window_gate_always``
     - seed 3: 29
   * - seed 3: 101
     - ``rtl/fmt_regs.sv:145``, ``capture_start`` inverted in the window gate's enable
     - proved invisible under the bus rule, ``window_gate_capture_inverted``
     - seed 3: 100
   * - seed 3: 104
     - ``rtl/fmt_reg_bridge.sv:166``, bit 1 of the next state at the end of ``PORT_DROP`` stuck at 1, so the state goes to ``PORT_DONE`` in place of ``PORT_IDLE``
     - caught by ``test=dropped_request`` (``test=reg_reset``)
     - new
   * - seed 4: 2
     - ``rtl/fmt_regs.sv:145``, ``tset_start`` inverted in the window gate's enable
     - proved invisible under the bus rule, ``window_gate_tset_inverted``
     - seed 4: 2
   * - seed 4: 9
     - ``rtl/fmt_sram_1p64x64.sv:15``, read enable of ``u_formatter.u_sram_0`` high during its writes
     - proved invisible, ``sram0_read_through_write``
     - seed 4: 9
   * - seed 4: 10
     - ``rtl/fmt_capture.sv:26``, ``~ctrl_start`` stuck at 1 in ``log_write``
     - proved invisible, ``capture_start_write``
     - seed 4: 10
   * - seed 4: 11
     - ``rtl/fmt_sync.sv:11``, ``u_reg_bridge.u_reg_req_sync.meta`` stuck at 0, so the bridge forgets a strobed write one cycle after its strobe
     - caught by ``test=held_start`` (``test=reg_reset``)
     - new
   * - seed 4: 16
     - ``rtl/fmt_sequencer.sv:608``, ``m_active`` never reset
     - proved invisible, ``seq_idle_until_start``
     - seed 4: 16
   * - seed 4: 30
     - ``rtl/fmt_regs.sv:105``, ``~bus_write`` stuck at 1 in ``capture_start``
     - not testable from the specification: ``reg_ack`` 25 ns late after a write to the capture window (below)
     - seed 4: 30
   * - seed 4: 101
     - ``rtl/fmt_reset_sync.sv:12``, ``u_reg_side_reset_sync.meta`` stuck at 1
     - not testable from the specification: ``reg_ack`` 25 ns early after ``reg_rst_n`` (below)
     - seed 4: 101
   * - seed 5: 13
     - ``rtl/fmt_reset_sync.sv:12``, ``u_reg_side_reset_sync.meta`` never reset
     - not testable from the specification, as seed 4: 101
     - seed 5: 14
   * - seed 5: 21
     - ``rtl/fmt_formatter.sv:84``, every timing-set SRAM enabled on each window access
     - proved invisible under the bus rule, ``sram_enable_all``
     - seed 5: 20
   * - seed 5: 99
     - ``rtl/fmt_sequencer.sv:726``, ``loop_open`` stuck at 1 in ``head1_capture``
     - proved invisible, ``head1_capture_depth``
     - seed 5: 99
   * - seed 6: 11
     - ``rtl/fmt_reset_cross.sv:45``, ``u_vec_reset_cross.target_cleared_n`` never reset
     - not testable from the specification: ``reg_ack`` 50 or 75 ns late after a ``vec_rst_n`` and a ``reg_rst_n`` pulse close together (below)
     - seed 6: 11
   * - seed 6: 23
     - ``rtl/fmt_compare.sv:116``, ``g_entry[40].stored`` never reset
     - proved invisible, ``entry40_read``
     - seed 6: 23
   * - seed 6: 96
     - ``rtl/fmt_sequencer.sv:632``, ``match_opening`` inverted as the load condition of ``m_start``
     - proved invisible, ``seq_match_start_unread``
     - seed 6: 96
   * - seed 6: 108
     - ``rtl/fmt_sync.sv:11``, ``u_reg_reset_cross.u_view.meta`` never reset
     - not testable from the specification: ``reg_ack`` 25 or 50 ns early after some resets (below)
     - seed 6: 107
   * - seed 6: 109
     - ``rtl/fmt_sequencer.sv:481``, ``v_match_repeat`` never reset
     - proved invisible, ``seq_idle_until_start``
     - seed 6: 108

Of the 33 survivors, 2 are caught, 21 are proved invisible, 8 show at the ports only in a figure that the interface specification leaves open, and 2 rest on an argument. Five of the proofs hold under the bus rule of the register bridge, which its own job proves at both periods, and two (seed 1: 2 and 94) are bridge jobs by ratio at 8.5 ns only. Of the 44 different survivors of the draws on the RTL of release 1.4, the 10 that release 1.4.1 caught are caught again. Three more are not survivors of the new draws: seed 2: 110 and seed 4: 92 are no longer drawn, and the sign-off now sets seed 3: 18 aside as a read that no output uses. Their jobs still run in ``make mutant-proofs``.

The new jobs are of three more kinds. A sequencer invariant proves, on the RTL sequencer alone, that in every cycle where the mutated register or term can differ the sequencer is in a state in which every read of it is masked (the seven ``seq_`` jobs, ``head1_capture_depth``, ``flush_read``, ``capture_start_write`` and ``entry40_read`` work the same way on their units). Which reads each state masks is a reading of the RTL, given in the comment of each job, as for ``debt_bit8``. Where a mutant reads an SRAM during its own write or reads one that is not addressed, the miter keeps the RTL's pins on both sides and gives the mutated copy a free word in place of the SRAM's output from that extra read until the next read that both make, so a proof holds for any word the SRAM gives. The bridge jobs model the four-phase host and the register file.

Each new kind of job was seen to fail on a case that must differ: ``seq_unloaded_seen``, ``seq_pass_copy_seen`` and ``head1_capture_level2`` assert more than the RTL holds, ``seq_match_start_seen`` and ``match_start_bit15_all`` compare the addresses that the proofs mask, ``flush_read_drop``, ``capture_newest_write`` and ``entry1_read_bypass`` drop a condition of their invariant, ``sram2_every_read_unknown`` gives every read of one timing-set SRAM the free word, ``window_gate_timing_set_off`` shuts the window gate on timing-set accesses, ``bus_done_answered`` runs the bridge's host and register file models against a bridge that never takes the read data, ``bus_done_state_free`` runs without the register file model, and ``bridge_bus_rule_unheld`` and ``bridge_bus_rule_ratio_unheld`` check the bus rule on a bridge that loads its held bus at every edge, at the real periods and by ratio. Each of them differs in runs 136 and 151, and those off the bridge differed in run 134 as well.

The new jobs add these assumptions to the list above:

- Formatter and register file jobs: a vector issues only while the sequencer's issue register holds it. The kit's SRAM model writes the same word whether the read enable is high or low during a write.
- Register file jobs with the window gate, ``request_while_open`` and ``sram_enable_all``: the register bridge sends one access at a time and holds the address, data and write bit from the edge before ``bus_request`` until the edge that samples ``bus_ack``. On the bridge of release 1.5 this bus rule is proved with the clocks modelled by ratio, and so for the real periods, with a register file that answers by the fourth ``vec_clk`` edge (``bridge_bus_rule_ratio``, 14 s in run 136). It also holds for a host that may change its pins at any time (``bridge_bus_rule_free_host``, 38 s), so it rests on no rule of the host. The register file's answer by the fourth edge is assumed, not proved. The proof at the real periods gave no answer again (``bridge_bus_rule``, 2,897 s, with no counterexample up to frame 21 of its reachability search). On the bridge of commit e74076a a bounded search of 80 steps there with the free host found no difference (1,446 s), and it was not repeated. On the bridge of release 1.4 the rule broke by ratio after two close ``vec_rst_n`` pulses, where the bridge served one request twice (run 134). At the real periods ``make bridge-double-reset`` finds a bus change while an access is open in 50 cases of its dropped-request sweep on the bridge of release 1.4, and none on the RTL of release 1.5 in 1,981,448 cases (run 136, section Register bridge across resets).
- Bridge jobs with a host: the host follows the interface specification, section Register port handshake, and repeats an access that a reset met. It may also drop an access that a reset met, which the bridge of commit 35fff52 finishes without ``reg_ack``. It keeps its pins while ``reg_req`` stays high, through resets too, and keeps ``reg_req`` low between two requests for one rising ``reg_clk`` edge and two rising ``vec_clk`` edges at least, as a whole ``reg_clk`` cycle does at the specified periods. The bridge of release 1.5 tells a held request from a new one by that low time (section Resets meeting a request), and two rising ``vec_clk`` edges are what it needs, as the sweeps near the lower bound of ``reg_clk`` show (section Register bridge across resets). The register file answers each strobe once, one to five ``vec_clk`` cycles later, and is cleared by ``vec_rst_n``, as ``fmt_regs`` does.
- Compare unit jobs: an issue only while fewer than 64 entries are held, and the issue side changes only at a rising ``vec_clk`` edge, since it comes from ``vec_clk`` registers.
- Sequencer invariants are checked while ``vec_rst_n`` is released. During a reset, before the first ``vec_clk`` edge, the sequencer's pending bit, which has no reset, can still drive ``issue_valid`` in the RTL too. Every block that takes the issue outputs is held in reset then, apart from the access refusal register of the register file, which samples again at every edge and meets no access before the bridge leaves its reset.

Seed 3: 14, seed 4: 101 and seed 5: 13 change only when ``reg_ack`` rises after a ``reg_rst_n`` pulse, and there it rises exactly 25 ns early. On the bridge of release 1.5 the first changes none of the 1,208 cases of the sweep of reset phases (``reg_source_flag_sweep``), but 133 of the 1,600 cases of the sweep of a ``reg_rst_n`` and a ``vec_rst_n`` pulse close together (``reg_source_flag_overlap``), and its miter by ratio differs at frame 112. The other two change 1,000 of 1,208 cases, every ``reg_rst_n`` case but the 8 of 0.1 ns (``reg_sync_meta_sweep``, ``reg_sync_meta_one_sweep``), and no ``vec_rst_n`` case changes. The interface specification bounds that time only from above, so no test drawn from it can tell them apart, as for the two bridge mutants above. ``make bridge-double-reset`` passes on each of the three at both periods, with every count 0 (run 151).

Seed 4: 30 acknowledges a write to the capture window through the capture read, one ``reg_clk`` cycle later: 162.5 ns after ``reg_req`` instead of 137.5 ns in 30 of 30 writes, the same as a capture read (``capture_write_sweep``, unchanged in runs 136 and 151). The write is ignored either way, and the specification gives the handshake no lower bound and reads no different from writes.

Seed 3: 26 drops the vector at the first stages of the formatter from the busy term that refuses timing-set accesses, so a timing-set access whose edge falls in the two or three cycles after the last vector of a run is issued is served where the RTL refuses it. In a sweep of a timing-set write against a one-HALT run (``busy_window_sweep``), the RTL refuses the access in 1 case of 30 and the mutant in none. In that case ``reg_ack`` rises 8 cycles after the HALT left for the RTL and 11 for the mutant (runs 136 and 151, and 7 and 10 in run 134). From there on the two benches run a few edges apart, so the sweep reports all 30 cases as changed. The specification places the edge of an access only between the rise of ``reg_req`` and the rise of ``reg_ack``, so a test may demand a refusal only where ``reg_ack`` rises before the last vector has left, and the acknowledge always comes later than that. At 8.0 ns the first 30 cases do not reach the mutant's window. The RTL refuses the access in 2 of them (d 0 and 2), the mutant refuses the same two, and all 30 give the same figures (run 150). The 40 cases appended in run 154 place the falling ``reg_clk`` edge that raises ``reg_req`` at eight phases within a ``vec_clk`` cycle, with the fill from one cycle after it to three cycles ahead of it. At 8.0 ns 16 of them put the strobe in the window, where the RTL refuses the access and the mutant serves it, and the sweep changes 34 of 70 cases. In those 16 cases ``reg_ack`` rises 7 to 9 cycles after the HALT left for the RTL, so the answer above still holds, and it does not rest on the sweep.

Seed 2: 107 and seed 6: 108 remove a reset from the register half's reset crossing, and seed 6: 11 the same reset from the vector half's. On the bridge of release 1.5 all three show at the real periods. In the sweeps they change only the time of ``reg_ack`` and of the strobes, and each serves the request as often as the RTL. In the sweep of a ``reg_rst_n`` and a ``vec_rst_n`` pulse close together, ``reg_ack`` rises 25 ns late in 18 of 1,600 cases for seed 2: 107 (``reg_cleared_free_overlap``), 25 or 50 ns early in 505 for seed 6: 108 (``reg_view_meta_overlap``), which also changes 34 of the 1,208 cases of the sweep of reset phases, and 50 or 75 ns late in 76 for seed 6: 11 (``vec_cleared_free_overlap``). The flop of seed 6: 11 now takes part in the register half's clear, so its miter by ratio, which proved it invisible in run 134, differs at frame 121. The bounded searches at the real periods (``reg_cleared_free``, ``reg_view_meta``) found no difference in 60 steps at 8.5 ns, about 190 ns from the power-up, which is shorter than the cases of the sweeps. At 8.0 ns ``reg_view_meta`` finds ``bus_request`` differing at step 55 (run 150): a ``reg_rst_n`` pulse meets a read, the host drops it, and the mutant strobes it at the ``vec_clk`` edge at which ``vec_rst_n`` asserts, where the RTL does not. The specification allows a dropped access to be served or not, and ``reg_cleared_free`` finds no difference at either period. ``make bridge-double-reset`` passes on all three at both periods (run 151), and the longest time from the later release to ``reg_ack`` is at most 328.41 ns at 8.0 ns (seed 6: 11), 13.1 of the 24 ``reg_clk`` cycles allowed. The specification leaves those times open, so the three stay survivors.

The jobs that read the register bridge, and the five that rest on its bus rule, gave the following in run 136 on the bridge of commit 35fff52. Each ran with ``--timeout 1800``, or 3,000 s for ``bridge_bus_rule``, seven at a time, and the time is the wall time of the job with its model. Every outcome is that of the first run on the bridge of commit e74076a, and the sweeps give the same cases. Only the frames at which some miters differ moved. Every job gave its expected outcome except three: the bounded searches ``reg_cleared_free`` and ``reg_view_meta`` expect a difference and found none, as before, and ``bridge_bus_rule`` gave no answer.

.. list-table::
   :header-rows: 1
   :widths: 34 12 40 14

   * - job
     - expected
     - outcome (run 136)
     - wall time
   * - ``bridge_bus_rule``
     - equal
     - no answer
     - 2,897 s
   * - ``bridge_bus_rule_ratio``
     - equal
     - equal
     - 14 s
   * - ``bridge_bus_rule_free_host``
     - equal
     - equal
     - 38 s
   * - ``vec_echo_meta_bus_rule``
     - equal
     - equal
     - 9 s
   * - ``bridge_bus_rule_unheld``
     - differ
     - rule fails at step 63
     - 330 s
   * - ``bridge_bus_rule_ratio_unheld``
     - differ
     - differs at frame 58
     - 11 s
   * - ``request_while_open``
     - equal
     - equal
     - 373 s
   * - ``window_gate_always``
     - equal
     - equal
     - 240 s
   * - ``window_gate_capture_inverted``
     - equal
     - equal
     - 255 s
   * - ``window_gate_tset_inverted``
     - equal
     - equal
     - 264 s
   * - ``sram_enable_all``
     - equal
     - equal
     - 277 s
   * - ``vec_sync_meta``
     - differ
     - ``bus_request`` differs at step 62
     - 1,125 s
   * - ``vec_sync_held``
     - differ
     - ``bus_addr`` differs at step 62
     - 481 s
   * - ``reg_cross_echo``
     - differ
     - differs at frame 115
     - 66 s
   * - ``reg_cleared_free``
     - differ
     - no difference in 60 steps
     - 137 s
   * - ``reg_view_meta``
     - differ
     - no difference in 60 steps
     - 168 s
   * - ``reg_cross_echo_ratio``
     - differ
     - differs at frame 46
     - 10 s
   * - ``vec_sync_held_ratio``
     - differ
     - differs at frame 46
     - 10 s
   * - ``read_done_state``
     - equal
     - equal
     - 40 s
   * - ``read_done_any``
     - equal
     - equal
     - 27 s
   * - ``bus_done_state``
     - equal
     - equal
     - 48 s
   * - ``bus_done_answered``
     - differ
     - differs at frame 64
     - 24 s
   * - ``bus_done_state_free``
     - differ
     - differs at frame 64
     - 71 s
   * - ``reg_source_flag_ratio``
     - differ
     - differs at frame 112
     - 59 s
   * - ``reg_cleared_free_ratio``
     - differ
     - differs at frame 205
     - 35 s
   * - ``vec_cleared_free_ratio``
     - differ
     - differs at frame 121
     - 49 s
   * - ``reg_view_meta_ratio``
     - differ
     - differs at frame 46
     - 53 s
   * - ``vec_echo_meta_ratio``
     - differ
     - differs at frame 46
     - 42 s
   * - ``vec_sync_meta_sweep``
     - differ
     - changes 34 of 1,208 cases
     - under 1 s
   * - ``vec_sync_held_sweep``
     - differ
     - changes 1,208 of 1,208 cases
     - 1 s
   * - ``reg_cross_echo_sweep``
     - differ
     - changes 1,208 of 1,208 cases
     - under 1 s
   * - ``reg_source_flag_sweep``
     - same
     - same in all 1,208 cases
     - 1 s
   * - ``reg_cleared_free_sweep``
     - same
     - same in all 1,208 cases
     - 1 s
   * - ``vec_cleared_free_sweep``
     - same
     - same in all 1,208 cases
     - under 1 s
   * - ``reg_view_meta_sweep``
     - differ
     - changes 34 of 1,208 cases
     - 1 s
   * - ``vec_echo_meta_sweep``
     - differ
     - changes 36 of 1,208 cases
     - 1 s
   * - ``reg_sync_meta_sweep``
     - differ
     - changes 1,000 of 1,208 cases
     - under 1 s
   * - ``reg_sync_meta_one_sweep``
     - differ
     - changes 1,000 of 1,208 cases
     - 1 s
   * - ``vec_held_free_sweep``
     - differ
     - changes 18 of 1,208 cases
     - 1 s
   * - ``reg_cleared_free_overlap``
     - differ
     - changes 18 of 1,600 cases
     - under 1 s
   * - ``reg_view_meta_overlap``
     - differ
     - changes 505 of 1,600 cases
     - 1 s
   * - ``vec_cleared_free_overlap``
     - differ
     - changes 76 of 1,600 cases
     - under 1 s
   * - ``vec_echo_meta_overlap``
     - differ
     - changes 67 of 1,600 cases
     - under 1 s
   * - ``reg_source_flag_overlap``
     - differ
     - changes 133 of 1,600 cases
     - 1 s
   * - ``busy_window_sweep``
     - differ
     - changes 30 of 30 cases
     - 1 s
   * - ``capture_write_sweep``
     - differ
     - changes 30 of 60 cases
     - 1 s

Run 150 ran every job of this table that takes the bridge's clocks, and the sweeps, again at 8.5 ns and at 8.0 ns, the bus rule jobs by ratio with ``make bus-rule-proofs`` and the others with ``make bridge-proofs`` (section The 125 MHz grade). At 8.5 ns each gave the outcome above, with the same frame, step or count. At 8.0 ns ``reg_view_meta`` finds its difference and ``busy_window_sweep`` does not, and the others give the outcome they give at 8.5 ns. ``busy_window_sweep`` finds its difference at 8.0 ns since its cases were extended in run 154.

Seed 3: 7 changes the prefetch reach only where the count held is 0 or 256 with a HALT as the newest vector written. The sequencer reads the reach only while a MATCH_BEGIN waits with fewer than 6 of its vectors in the ring, where 256 and 257 both pass, and a reach of 1 instead of 0 would need a HALT already taken from the prefetch while an earlier MATCH_BEGIN waits. A HALT leaves the prefetch only when it issues, which ends the run, in a skip outside loops, which leaves no MATCH_BEGIN waiting, or into the ring on a first pass, where the LOOP_END filled after it is newer. That argument spans the sequencer and the prefetch, and no job holds both, so it is not proved.

Seed 3: 10 inverts the clock of one in-flight entry's clock gate, so entry 8 is written at the falling edge half a cycle before the RTL writes it, with the same value, since its data and enable come from ``vec_clk`` registers. The only reader loads the head at a rising edge and does not read entry 8 in that cycle, because the write index is 8 then and the head takes the bypass. The miter ``entry8_clock`` gave no answer in 7,000 s (run 134), nor in 3,600 s on the RTL of release 2.0 (run 151), so this too rests on the argument.

Allowances
----------

Where the interface specification gives no figure, the testbench allows the following. The allowances are bench constants and are not design targets.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - allowance
     - measured
   * - fill to issue, after an empty prefetch
     - A starved vector is issued at most 8 cycles after the edge of its transfer.
     - 5 cycles
   * - DESKEW written while running
     - Vectors that leave up to 8 edges after the access ends may carry the old or the new deskew, and later ones must carry the new value.
     -
   * - STOP
     - No vector leaves more than 5 edges after the STOP access ends.
     -
   * - START written during the drain
     - The first vector is issued after the last edge of the drain, and leaves within 16 edges of it.
     - issued 4 edges after the drain
   * - ``reg_ack`` after a reset release
     - The 12 ``reg_clk`` cycles of the handshake count from 4 ``reg_clk`` cycles after the release.
     -
   * - ``reg_ack`` after a ``vec_rst_n`` assertion
     - ``reg_ack`` is 0 from the fourth rising ``reg_clk`` edge, and within four edges after a shorter pulse.
     - 0 after the third edge in the eight cases of ``test=ack_fall``
   * - match loop before the closing HALT
     - The run ends within 3,000 cycles of START.
     -
   * - beats around a START with beats owed
     - Beats sampled while the START access is in flight may count toward either run.
     -

Edges the ports cannot show
---------------------------

The edge at which a register access acts lies somewhere between the rise of ``reg_req`` and the rise of ``reg_ack``, and nothing at the ports marks it. Three rules of the interface specification name that edge, so the testbench checks what follows from them at the ports and no more.

- FLUSH with a transfer in the same cycle (section Control). The fill transfers on every edge of the FLUSH access. The prefetch must then hold exactly the vectors transferred after one edge inside the access, and a run on them must issue them in order. A design that kept the same-cycle transfer would look like a FLUSH one edge earlier, which the ports cannot tell apart.
- A clearing write in the same cycle as the flag's event (section Control). A stray beat is sampled on every edge from before the rise of ``reg_req`` to the rise of ``reg_ack`` of a write of 1 to STRAY_STROBE, and the flag must read 1 afterwards. A second write with no beats must clear it. A design in which the clear wins in the same cycle cannot be told apart from one that clears an edge later.
- PREFETCH_COUNT while the fill runs (section Registers). With the engine idle, a read must return a count between the vectors transferred before the rise of ``reg_req`` and those transferred before the rise of ``reg_ack``. The count is checked only between runs, where it must be exact. The bound of 8 that the specification gives while a run is active is not checked.

The drain after a ``vec_rst_n`` release is exact at the ports. The pin is released in mid-cycle, the second synchronizer stage rises at the second edge after it, and we count the 256 drain cycles from that edge. A stray beat sampled at the 257th edge after the pin rises is ignored, and one sampled at the 258th sets STRAY_STROBE. A START written during the drain issues nothing before that 258th edge.

Not tested
----------

- ISSUE_COUNT, FAIL_COUNT and the vector address wrapping at 2^24. The longest run issues about 20,000 vectors.
- The bounds in cycles that the interface specification gives for a transfer into an empty prefetch to its issue (8), for START to the first vector (10), for an event to show in the counters, flags and STATUS (4), for a DESKEW change to apply (12) and for ``reg_ack`` to fall (4 ``reg_clk`` cycles) have no check of their own. ``test=match_end_stop`` reads MATCH_TIMEOUT 8 cycles after the last pass issues.
- ``COMPARE_DEPTH`` of 32. Sign-off and CI run the bench at 64 only. At 32 the three parts of release 2.1 pass (run 155), while ``test=workload`` and ``test=round_trip``, which expect full rate at a round trip of 40, fail as the specification predicts for that depth, and ``test=registers`` stops on ``too few beats owed at the START``, which was not looked into.
- The scan ports in RTL simulation. ``scan_en`` and ``scan_mode`` are held at 0 and ``scan_out`` is not checked. The scan shift simulation on the netlist covers the chains.
- A ``vec_clk`` that stops or changes period, and metastability in the synchronizers, which RTL simulation resolves the same way every time.
- A START without FLUSH after a STOP inside a counted loop or a match loop. The model does not follow which vectors such a stop leaves in the prefetch, so the testbench flushes after it. The same holds after a pattern error on a replayed pass, whose offending vector is already in the ring.
- Setup and hold at the moment an asynchronous reset asserts. The reset simulation runs without delays, so it shows that a strobe moves only at a clock edge, not the margin around that edge.
- A STOP while a skip outside loops is longer than the prefetch holds. The specification does not say whether the vectors filled afterwards still go to that skip, and the testbench flushes the prefetch after such a run.
- The exact first vector that a DESKEW change applies to, and which side of a USER write a BRANCH issued during the access sees. The specification leaves both open.
- The register bridge at ``vec_clk`` periods other than 8.0 and 8.5 ns, and at a ``reg_clk`` period other than 25 ns apart from the sweeps of the bridge check near the lower bound of ``reg_clk`` (section Register bridge across resets), whose bounds on the time to ``reg_ack`` are not judged there. Also a host that drops ``reg_req`` before ``reg_ack`` with no reset, which the specification does not allow, and the whole block across resets beyond the ten cases of ``test=double_reset_flush``. The bridge check and the proofs run on the bridge alone, with models of the host and of the register file.
