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

All runs are listed in ``design.json`` and start from a power-up with both resets. ``COMPARE_DEPTH`` is 64, so the longest round trip at full rate is 58, and the round trip may go up to 250. After power-up every run waits out the 256-cycle drain, and only ``test=vec_reset`` checks its length, so that the other runs do not depend on it. Sign-off allows twelve runs, so the newer checks are parts of existing runs. Each part can also be run alone by its own name (``test=long_trip_reset``, ``test=prefetch_stop``, ``test=issue_order``, ``test=short_timeout`` and ``test=match_at_end``).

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
     - Matches on the earliest beat at round trips of 1 and 2 with bodies of 1 to 4, a match beat on the last edge of the last pass and one edge later, timeouts, match loops inside counted loops, a REPEAT inside a body, the fill starved around MATCH_BEGIN, and a STOP while MATCH_BEGIN waits for its body followed by a run that starts on it. Then the literal sequences below, timeouts of 0 with a four-vector body outside and inside a counted loop at round trips of 1 and 250, and a match loop right before the closing HALT with nothing filled after it.
     - R2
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
     - Reset values and the address map, every timing-set word, the prefetch depth, PREFETCH_COUNT during a fill, FLUSH during transfers, STOP and START while idle, accesses refused while running, the capture log up to full, beats of a stopped run after the next START, the pin counter limit, USER written while running, and the sticky flags with a clearing write met by stray beats. Then the prefetch after a run that ended by STOP, by HALT and by a pattern error, and a new pattern after STOP and FLUSH.
     -
   * - ``test=random,seed=1`` and ``test=random,seed=2``
     - Ten random legal patterns each, with round trips of 1 to 90, random fill gaps and pauses, random deskew, and a STOP in one pattern.
     - R1, R2, R9
   * - ``test=cross_reset``
     - ``vec_rst_n`` alone at seven points of a ``reg_clk`` cycle, with ``reg_ack`` at 1 and with an access waiting for it, for 4 and 16 cycles. Then ``reg_rst_n`` alone at six points of a ``vec_clk`` cycle, with DESKEW writes in flight to a running engine and with timing-set writes in flight while idle.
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

The sign-off's mutant draw put one mutant into the new logic (``bus_write`` inverted in the mask write strobe), which ``test=reg_reset`` caught. Two other draws of the mutant check, tried outside the sign-off, put two more there (a stuck bit of the mask in the compare unit and the write strobe stuck at 0), and both were caught. Those two draws fell short of the mutant bars on survivors in logic of release 1.3 (the sequencer, the prefetch, the reset synchronizers and the formatter), which the sign-off's own draw does not pick.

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

Measured figures
----------------

The figures below come from ``signoff run signoff/batiste_fmt.toml --only lock,design,bench``. All runs together take about 8 s of simulation, and the bench check takes 28 s with the build. The twelve runs also pass on the synthesized netlist of the changed RTL in the four-state simulator, started from unknown values. The sign-off of run 106 ran them again on the synthesized and the final netlists (gatesim), and every run passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measured
     - required
   * - ``vectors_per_cycle``
     - ``test=workload``
     - 1.000000 (20,215 vectors in 20,215 cycles, 201 match exits)
     - 1.0
   * - ``strobe_to_edge_cycles``
     - ``test=workload``, ``test=match_edges``
     - 5
     - at most 7

Issue rate of ``test=round_trip``:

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
     - 0.9849
     - 34
   * - 60
     - 0.9698
     - 70
   * - 120
     - 0.5134
     - 2,108

The run fails if a round trip of 58 or less loses a cycle, or if a longer one runs at full rate.

Coverage and mutants
--------------------

The figures below are those of the sign-off of run 106.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - made by
   * - line coverage
     - 99.1% (750 of 757)
     - ``signoff run signoff/batiste_fmt.toml --only coverage``
   * - branch coverage
     - 99.1% (432 of 436)
     - same run
   * - mutants, all modules
     - 27 of 30 caught (1 set aside by rule)
     - ``signoff run signoff/batiste_fmt.toml --only mutants``
   * - mutants, control logic
     - 19 of 20 caught (1 set aside by rule)
     - same run

The lines and branches not reached are the default arms of the two state machines of the register bridge and of the access state machine of the register file, which no input reaches, and one arm of the sequencer's skip split. That arm is taken when a branch inside a loop skips exactly the vectors already written to the ring, so that none is left to take from the prefetch, and no run builds that case.

Surviving mutants
-----------------

Four mutants survive the mutant run of run 107, the same four as in run 106, and the figures above are unchanged. We measured each one with ``make mutant-proofs``, which runs ``tests/formal/mutant_proof.py`` on a copy of the RTL that carries the mutation. The RTL itself is never changed.

Most jobs are miters. The RTL and the mutated copy run side by side on shared inputs, every output is compared at every step, and every register starts at 0, as in the mutant check. The SRAM macros are cut out. Their outputs are free inputs shared by both sides, and their input pins are compared as outputs, so a mutant that only changed an SRAM access would still be found. The kit's clock gate and multiplexer are replaced by functional models. Clocks, latches and asynchronous resets are modelled on one global step, so a reset may assert or release at any point of a clock cycle. Where a miter is too deep for the solver, a job proves an invariant of the RTL alone, or a testbench sweeps the reset phases on the register bridge and compares the times of ``reg_ack``. A sweep proves nothing and is reported as a sweep.

The jobs assume the following and nothing more:

- A ``vec_rst_n`` pulse spans at least two rising ``vec_clk`` edges (interface specification, section Resets).
- Formatter job: the register file never raises a timing-set request in a cycle where the issue register holds a vector (interface specification, section Timing-set and capture windows), and the strobe from the register bridge is low from the second ``vec_clk`` edge of a reset on. ``vec_clk``, the bus from the bridge and all engine inputs are otherwise free.
- Prefetch job: the sequencer pops the head only while it is valid, and raises no second skip while the first one still waits for fill. A skip outside loops comes from a BRANCH taken from the prefetch head, which stays empty until the skip ends.
- Bridge jobs: ``vec_clk`` runs at 8.5 ns and ``reg_clk`` at 25 ns, at a free phase, on a grid of 0.25 ns. ``reg_rst_n`` and the register port are free, and so are ``bus_ack`` and ``bus_read_data`` in the miters. The held address, data and write bit toward the register file are compared only where ``bus_request`` is 1, the only time the register file reads them. The model by ratio allows two rising ``vec_clk`` edges in one ``reg_clk`` cycle at most once in 17 cycles, as at the real periods, and places the other edges more freely, so a proof there holds for the real periods, but a difference must still be shown at them. The sweep holds ``reg_req`` high across each reset and answers every strobe one ``vec_clk`` cycle later, as the register file does for a plain register.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - mutant
     - logic enclosed
     - result (run 107)
   * - ``rtl/fmt_formatter.sv:193``, ``u_formatter.g_dout[3].dout`` is never reset
     - formatter and register file
     - Equal, proved without a bound in 52 s. A value left in the register from before a reset is never used, as argued.
   * - ``rtl/fmt_reset_sync.sv:12``, ``u_reg_bridge.u_vec_side_reset_sync.meta`` is never reset
     - register bridge
     - Visible. The bounded search finds ``bus_request`` differing at step 38, for a request raised during the power-up. In the sweep, after a 200 ns ``vec_rst_n`` with a request waiting, ``reg_ack`` rises 25 ns early in 33 of 100 phases (165.60 ns after the release instead of 190.60 ns). After a 20 ns pulse and after every ``reg_rst_n`` pulse the times are unchanged.
   * - ``rtl/fmt_reset_cross.sv:41``, ``u_reg_bridge.u_reg_reset_cross.target_cleared_n`` stuck at 0
     - register bridge
     - Visible. In the sweep, after a ``reg_rst_n`` pulse of 0.1 ns that starts 0.05 ns after a rising ``vec_clk`` edge, where a rising ``reg_clk`` edge follows 0.35 ns after that ``vec_clk`` edge, ``reg_ack`` rises 25 ns early in all 8 cases (200.20 ns after the release instead of 225.20 ns). Pulses of 0.25 ns and 2 ns, single or in pairs, and every ``vec_rst_n`` pulse leave the times unchanged (1,200 cases). The proof at the real periods gave no answer in 1,514 s, and the bounded search found no difference in 60 steps, about 190 ns from the power-up. Both step in 0.25 ns. With the clocks modelled by ratio, the proof finds a difference in 17 s.
   * - ``rtl/fmt_prefetch.sv:130``, bit 8 of ``available_base - 10'd1`` stuck at 0
     - fill port and prefetch
     - Equal. A 6-step induction proves that the bit is 0 in every cycle that selects it, so the mutant never acts.

The second and third mutants show at the ports, but only in the time ``reg_ack`` takes after a reset, which the interface specification bounds only from above (12 ``reg_clk`` cycles). It asks only that a request raised during a reset is served after both resets are released. No test drawn from it can tell either mutant apart, so we wrote none, and both stay survivors.

For the second mutant, after a long ``vec_rst_n`` the echo from the register side has already fallen when the pin is released, so the vector side's release flag rises at the first edge after its synchronizer lets go, not after a further handshake as we had argued. Without the reset of the first stage that edge comes one ``vec_clk`` cycle early, and where a ``reg_clk`` edge falls within that cycle, the register side leaves its clear one ``reg_clk`` cycle early.

The third mutant lets the register side raise its release flag without waiting for the echo. After a pulse of 0.5 ns or longer the echo has arrived before the register side's clear ends anyway, because that clear also waits for the vector side's release flag, which its synchronizer passes at the fourth ``reg_clk`` edge after the pin is released. After a pulse shorter than 0.5 ns that ends just before a rising ``reg_clk`` edge, the vector side's clear reaches the echo synchronizer just after the second edge, the echo still reads high at the fourth, and the design leaves its clear one ``reg_clk`` cycle later than the mutant. The model by ratio found a second way, through a pulse that lands as the vector side echoes the release of an earlier pulse.

Each kind of job was seen to fail on a mutant that changes the ports:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - job and mutant
     - result (run 107)
   * - formatter miter, ``u_formatter.g_output[7].lane`` never reset
     - difference in frame 11
   * - bridge search and sweep, ``u_reg_bridge.u_vec_side_reset_sync.held`` stuck at 0 (caught by ``test=deskew``)
     - ``bus_addr`` differs at step 38, and no ``reg_ack`` in any of the 1,208 cases
   * - bridge miter with the clocks by ratio, the same mutant
     - difference in frame 28
   * - prefetch miter, bit 8 of ``available_base - 10'd1`` stuck at 1
     - difference in frame 11
   * - prefetch invariant, the same check on bit 0
     - fails at step 9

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
     -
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
- PREFETCH_COUNT while the fill runs (section Registers). With the engine idle, a read must return a count between the vectors transferred before the rise of ``reg_req`` and those transferred before the rise of ``reg_ack``. While a run reads the prefetch, the specification does not say whether the vector held for issue still counts, so the count is checked only between runs, where it must be exact.

The drain after a ``vec_rst_n`` release is exact at the ports. The pin is released in mid-cycle, the second synchronizer stage rises at the second edge after it, and we count the 256 drain cycles from that edge. A stray beat sampled at the 257th edge after the pin rises is ignored, and one sampled at the 258th sets STRAY_STROBE. A START written during the drain issues nothing before that 258th edge.

Not tested
----------

- ISSUE_COUNT, FAIL_COUNT and the vector address wrapping at 2^24. The longest run issues about 20,000 vectors.
- The scan ports in RTL simulation. ``scan_en`` and ``scan_mode`` are held at 0 and ``scan_out`` is not checked. The scan shift simulation on the netlist covers the chains.
- A ``vec_clk`` that stops or changes period, and metastability in the synchronizers, which RTL simulation resolves the same way every time.
- A START without FLUSH after a STOP inside a counted loop or a match loop. The model does not follow which vectors such a stop leaves in the prefetch, so the testbench flushes after it. The same holds after a pattern error on a replayed pass, whose offending vector is already in the ring.
- Setup and hold at the moment an asynchronous reset asserts. The reset simulation runs without delays, so it shows that a strobe moves only at a clock edge, not the margin around that edge.
- A STOP while a skip outside loops is longer than the prefetch holds. The specification does not say whether the vectors filled afterwards still go to that skip, and the testbench flushes the prefetch after such a run.
- The exact first vector that a DESKEW change applies to, and which side of a USER write a BRANCH issued during the access sees. The specification leaves both open.
