batiste-fmt release 2.1
=======================

Release 2.1 is commit ``a16c69f``. It mends three faults of the sequencer that showed at the ports, and its block is a new layout of the mended RTL with the vector clock at 8.0 ns, the flow, settings and floorplan of release 2.0, and the outline, pins, pin order and port budgets that the chip has from release 1.3. The sign-off's frozen check confirms them against release 1.3's routed block, built again in the same run.

What changed
------------

- Sequencer. MATCH_TIMEOUT and LAST_MATCH take a match loop's result when the loop ends, at the matching beat while the run is active or at the last issue of the last pass, where the timeout event also comes. They took it when the vector after the body was loaded, which can wait for room in the in-flight queue until a STOP ends the run and clears the result. The presence check of MATCH_BEGIN also passes one or two vectors still needed when they are already in the prefetch's read queue, which the prefetch now reports from its queue flags, so a fill transfer that clears the read pipe's flags for a cycle no longer costs an idle cycle. A START that meets a FLUSH in the same cycle drops the vector kept from the last run and starts at the prefetch head (design review, section Sequencer faults after release 2.0.1).
- Testbench. ``test=match_end_stop`` and ``test=match_fill_sweep`` in ``test=match_edges`` and ``test=start_flush`` in ``test=registers`` each fail on the RTL of release 2.0.1 and pass on release 2.1's, at ``COMPARE_DEPTH`` 64 and 32 (run 155). The model takes a loop's result when the loop ends and acts on FLUSH before START in one write. ``COMPARE_DEPTH=32 tests/run_bench.sh`` builds the RTL and the bench at that depth.
- Interface specification. The rules of the mends, the order of bits written together in CTRL, the deskew range corrected (code 10'h3FF with a negative deskew passes), the 513th vector that the prefetch holds, the accuracy of PREFETCH_COUNT while running, STOP of a waiting run, the kept vectors after a STOP in a skip and after an error on a replayed pass, CAPTURE_FULL on each further failing vector, the unused operand, the slot of a pattern error, and bounds in cycles for a transfer to its issue, START to the first vector, events to the registers, DESKEW changes and the fall of ``reg_ack``.
- Own checks. The clock routing check takes a piece as a way into a pin only when both its ends lie near the same pin or it is at most twice the reach long, and two new cases, long pieces from pin to pin off the trunk layers and at single width, fail it (run 156). Insertion delay and skew are checked on ``reg_clk`` as well as ``vec_clk``. The coupling check's control takes out the nets that its own wire flags behind it, and a control on a data net fails it. ``make layout-sum`` compares the block with release 2.1's final DEF, whose checksum ``make release-sum`` writes.
- Layout. The whole block is laid out again from the mended RTL (run 157), and the hand-off views are written again (run 158).

What is signed off
------------------

``make signoff`` on a clean checkout of the release commit, with an empty home folder, built the block from the RTL and release 1.3's routed block from its commit, and gave SIGNOFF PASS on all 31 checks, in the modes ``func`` and ``shift`` at the slow, typical and fast corners, with ``lock`` (the limits only), ``frozen``, ``goals`` and ``record`` among them. Every own check of the project passed, the clock routing check with its mended rule and the insertion delay and skew of both clocks among them (run 160). ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0.1 (runs 148, 153, 156)
     - release 2.1 (runs 157 to 160)
   * - setup at slow, 8.0 ns, worst / decision loop
     - +0.242 / +0.295 ns
     - +0.211 / +0.287 ns
   * - setup at slow, 8.5 ns, worst / decision loop
     - +0.742 / +0.795 ns
     - +0.711 / +0.787 ns
   * - hold at slow / typical / fast
     - +0.190 / +0.103 / +0.045 ns
     - +0.181 / +0.109 / +0.046 ns
   * - insertion / skew, ``vec_clk``
     - 1.562 to 2.055 / 0.494 ns
     - 1.580 to 2.029 / 0.449 ns
   * - insertion / skew, ``reg_clk``
     - 0.826 to 0.923 / 0.097 ns (not in the checks)
     - 0.856 to 0.924 / 0.068 ns
   * - clock routing pieces off the rule
     - 0 (check weaker than its rule)
     - 0 (mended check)
   * - power on the workload, typical
     - 44.13 mW
     - 44.32 mW
   * - cells after synthesis / placed besides spares
     - 17,971 / 27,569
     - 18,036 / 27,767
   * - strobe to first edge code / throughput
     - 5 cycles / 1.000
     - 5 cycles / 1.000
   * - line / branch coverage
     - 99.359% / 99.336%
     - 99.363% / 99.344%
   * - mutants in the sign-off's draw, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20, the same survivors
   * - mutants in the six further draws, lowest all / control
     - 25 of 30 / 15 of 20
     - 24 of 30 / 15 of 20 (run 159)
   * - twelve bench runs, the sign-off's figure
     - 9.6 s
     - 9.1 s
   * - hand-off read-back / models against flat timing
     - 0.1 ps / 3.9 ps
     - 0.1 ps / 4.0 ps (run 158)
   * - final DEF, SHA-256
     - ``20c49a00...``
     - ``30ebc512...``

Open
----

- Seeds 3 and 4 of the further draws stay below the bar of 26 of 30, at 24 and 25. Seed 3 lost one to a mutant that the job ``seq_ring_head_match`` proves invisible. Every survivor has a test, a proof or a reason, but two of seed 3 rest on an argument (verification notes, section Surviving mutants).
- The bench runs at ``COMPARE_DEPTH`` 64 in the sign-off and in CI. At 32 only the three new parts were run and pass; three older runs were written for 64 and fail there.
- The bounds in cycles that the interface specification now gives have no check of their own, apart from the flag read of ``test=match_end_stop``.
- ``make bridge-proofs`` still fails on its three jobs without an answer, as in release 2.0.1.
- Everything that release 2.0.1 left open and that this release does not change still stands (README, section Status).
