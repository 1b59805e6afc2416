Sequencer faults in the testbench
=================================

The RTL of release 2.0.1 (``35fff52``) has three sequencer faults that show at the ports. We added one testbench
part for each, written from the interface specification, and ran them on that RTL and on the mended sequencer
(``f2c5150``, followed by comment changes only in ``0287ff5``). Each part fails on ``35fff52`` and passes on
``f2c5150``, at ``COMPARE_DEPTH`` 64 and 32. The testbench is that of ``d3be09b``, and a later commit only renames
one loop variable, after which ``test=match_edges`` passed again at both depths. Everything ran at 8.0 ns, one
run at a time, on a machine that ran other work too, so the times below vary by about 20% from run to run.

What was run:

- ``tests/run_bench.sh`` with no argument on both RTL versions, and ``COMPARE_DEPTH=32 tests/run_bench.sh``.
- Each new part alone (``build/tb/bench/obj/bench +verilator+seed+1 +test=NAME +period_ns=8``) at both depths on
  both RTL versions.
- The twelve runs of ``3c61d1a`` (the mended RTL with the testbench before this run), alternating with ours, to
  compare times.
- ``test=match_edges``, ``test=registers`` and two of the parts on the mended RTL with the model changes below
  switched off, in a scratch copy that was not committed.

The new parts
-------------

Each part is the last part of an existing run and also runs alone by its name. The vectors are numbered through
the NRZ timing set of the issue order checks, so that ``edge_code`` names each issued vector.

.. list-table::
   :header-rows: 1

   * - part
     - run
     - fault
   * - ``match_end_stop``
     - ``test=match_edges``
     - MATCH_TIMEOUT and LAST_MATCH lost when STOP comes while the vector after the body waits for room
   * - ``match_fill_sweep``
     - ``test=match_edges``
     - an idle cycle before a MATCH_BEGIN whose vectors are in the prefetch, when a transfer lands at one edge
   * - ``start_flush``
     - ``test=registers``
     - START with FLUSH keeps the vector that the last run left

``match_end_stop`` runs at a round trip of 250, so the queue is full before any beat of a match loop returns and
the vector after the body (v1, a BRANCH on a match) waits for room after the loop has ended. A one-vector loop of
``COMPARE_DEPTH`` passes with failing beats times out, and STOP is written 60 cycles after the last pass has left.
MATCH_TIMEOUT must then read 1, LAST_MATCH 0, and v1 must never issue. The same loop without STOP is read back
while v1 waits: FLAGS, read with ``reg_req`` raised after the last pass has left, must show MATCH_TIMEOUT, and
the run then ends with v0 repeated, v1, v2, v3 and HALT. A sweep of 14 cases writes STOP 3 to 16 cycles before
a matching beat that arrives while v1 finds no room, and sorts each case by what left on ``edge_code`` around the
beat's edge. Where a body vector issued at that edge and v1 never did, LAST_MATCH must be 1. Where the run had
stopped two slots before the beat, LAST_MATCH must stay 0. MATCH_TIMEOUT must stay 0 in every case, and at least
one case must fall between the beat and v1. Two last cases cut a second loop by STOP, after a first loop that
matched (LAST_MATCH stays 1) and after one that timed out with FLAGS cleared and passing beats returning after the
STOP (both stay 0).

``match_fill_sweep`` holds back late vectors and lets them transfer at one chosen edge, moved over eleven edges
around the issue of the vector before a MATCH_BEGIN. In the first form a loop of 41 passes times out at a round
trip of 2, then v1 and a one-vector MATCH_BEGIN (v2) follow with v3 and v4 behind it, and v5 is the late vector.
In the second, a counted loop of two passes, behind eight NEXT vectors, holds a one-vector match loop of two
passes at a round trip of 3, and the late vectors are the HALT alone or a NEXT and the HALT. Every case checks
the issued order and fails on any idle cycle that is not before a vector transferred at most 8 cycles before its
issue. The testbench's own gap check also runs. Each form must place one transfer at the critical edge.

``start_flush`` stops a run on opcode 9 at address 1, which keeps three vectors, writes START with FLUSH, and
checks that the run waits with an empty prefetch and no new PATTERN_ERROR, then issues only the next pattern from
address 0. The second case does the same after a STOP while a two-vector MATCH_BEGIN waits for its body. A last
case writes START, STOP and FLUSH together while idle, which must empty the prefetch and start no run.

Results
-------

.. list-table::
   :header-rows: 1

   * - part
     - ``35fff52``, depth 64
     - ``35fff52``, depth 32
     - ``f2c5150``, depth 64
     - ``f2c5150``, depth 32
   * - ``match_end_stop``
     - FAIL (6 mismatches)
     - FAIL (6 mismatches)
     - pass
     - pass
   * - ``match_fill_sweep``
     - FAIL (6 of 33 cases)
     - FAIL (6 of 33 cases)
     - pass
     - pass
   * - ``start_flush``
     - FAIL (17 mismatches)
     - FAIL (17 mismatches)
     - pass
     - pass

On ``35fff52`` the timed-out loop keeps no flag, the timeout is not in FLAGS while v1 waits, and the three cases
of the sweep that stop between the matching beat and v1 leave LAST_MATCH at 0::

   BENCH FAIL match_end_stop: timed-out loop stopped while v1 waits for room: FLAGS.MATCH_TIMEOUT (address 00000002): expected 00000002, read 00000000 (time 11103.7 ns, vec_clk edge 1388)
   BENCH FAIL match_end_stop: FLAGS read with reg_req raised 8 cycles after the last pass issued, while v1 waits for room: MATCH_TIMEOUT 0 (time 16728.7 ns, vec_clk edge 2091)
   BENCH FAIL match_end_stop: STOP written 9 cycles before a matching beat, stopped with v1 waiting: STATUS.LAST_MATCH (address 00000001): expected 00000008, read 00000000 (time 67078.7 ns, vec_clk edge 8385)

Run alone, the sweep sorted its cases the same way on both RTL versions and at both depths: 6 with v1 issued, 3
stopped with v1 waiting, 5 cut before the beat, and none stopped at the beat. Inside ``test=match_edges`` on the
mended RTL the clock phases differ, and it sorted them 6, 4, 4 and 0 at depth 64 and 6, 3, 5 and 0 at depth 32.

The late transfer costs an idle cycle at the issue edge of the vector before the MATCH_BEGIN, in one case of the
first form, two of the single transfer (on the first and on the second pass) and three of the pair, one of them
with two idle cycles::

   BENCH FAIL match_fill_sweep: MATCH_BEGIN v2 after a timeout, v5 transferred 0 edges after the issue of v1: 1 idle cycles before v2 at position 42 (edge 4280), with no transfer of its own just before (time 38553.7 ns, vec_clk edge 4819)
   BENCH FAIL match_fill_sweep: MATCH_BEGIN v10 on the second pass, 1 transfers from 0 edges after the issue of v9: 1 idle cycles before v10 at position 15 (edge 11253), with no transfer of its own just before (time 94253.7 ns, vec_clk edge 11782)
   BENCH FAIL match_fill_sweep: MATCH_BEGIN v10 on the second pass, 2 transfers from 0 edges after the issue of v9: 2 idle cycles before v10 at position 15 (edge 18057), with no transfer of its own just before (time 148653.7 ns, vec_clk edge 18582)

START with FLUSH leaves the offending vector (PREFETCH_COUNT 1) and the run stops on it at once. After the STOP
case the kept MATCH_BEGIN (v17) is driven first::

   BENCH FAIL start_flush: START with FLUSH after a pattern error: STATUS.RUNNING and PREFETCH_COUNT (address 00000001): expected 00000001, read 00010000 (time 14653.7 ns, vec_clk edge 1832)
   BENCH FAIL start_flush: START with FLUSH after a pattern error: PATTERN_ERROR (address 00000002): expected 00000000, read 00000001 (time 14903.7 ns, vec_clk edge 1863)
   BENCH FAIL start_flush: START with FLUSH after MATCH_BEGIN was kept: issued v17, 1 vectors in all, 6 expected (time 32528.7 ns, vec_clk edge 4066)

On ``f2c5150`` all three parts end in ``BENCH PASS`` at both depths. In ``match_fill_sweep`` the testbench's
longest wait from a starved fill to its issue was 5 cycles.

Model changes
-------------

The reference model predicted the old behaviour in two places, and both were changed to the specification:

- MATCH_TIMEOUT and LAST_MATCH were set only when the vector after the body issued. The model now takes a timeout
  once every beat up to the issue of the last pass is in, and at a STOP keeps the result of a loop that had ended
  (a timeout, or a matching beat sampled no later than the run's last issue). A loop cut by STOP changes nothing.
- A CTRL write with START and FLUSH started the run and then ignored the FLUSH. FLUSH now acts first.

With both changes switched off, the mended RTL fails ``test=match_edges`` (``FLAGS (address 00000002): expected
00000000, read 00000002`` after the timed-out loop) and ``test=registers`` (``a vector was issued where address 0
raises a pattern error`` after START with FLUSH). On ``35fff52`` the twelve runs passed with the changed model
before the new parts were added.

Bench time
----------

The twelve runs pass on the mended RTL. The new parts add 0.4 to 0.7 s of user time to ``test=match_edges`` in two
repeated runs of each binary. The difference in ``test=registers`` is within the spread of three repeated runs
(1.87 to 2.44 s of user time before and 2.09 to 2.45 s after). The table gives two alternating runs of each
testbench, as ``tests/run_bench.sh`` reports them.

.. list-table::
   :header-rows: 1

   * - run
     - before, first
     - before, second
     - with the new parts, first
     - with the new parts, second
   * - ``test=workload``
     - 0.3 s
     - 0.4 s
     - 0.4 s
     - 0.4 s
   * - ``test=branch_replay``
     - 1.0 s
     - 1.0 s
     - 0.8 s
     - 0.9 s
   * - ``test=match_edges``
     - 0.8 s
     - 0.6 s
     - 1.0 s
     - 0.9 s
   * - ``test=vec_reset``
     - 0.4 s
     - 0.5 s
     - 0.3 s
     - 0.3 s
   * - ``test=reg_reset``
     - 0.7 s
     - 0.5 s
     - 0.4 s
     - 0.4 s
   * - ``test=deskew``
     - 1.5 s
     - 1.1 s
     - 0.9 s
     - 1.0 s
   * - ``test=round_trip``
     - 3.1 s
     - 2.8 s
     - 2.9 s
     - 2.6 s
   * - ``test=pattern_errors``
     - 1.0 s
     - 0.6 s
     - 0.8 s
     - 1.0 s
   * - ``test=registers``
     - 2.2 s
     - 1.8 s
     - 2.7 s
     - 2.8 s
   * - ``test=random,seed=1``
     - 2.1 s
     - 1.9 s
     - 1.8 s
     - 2.1 s
   * - ``test=random,seed=2``
     - 2.2 s
     - 1.7 s
     - 2.1 s
     - 2.1 s
   * - ``test=cross_reset``
     - 0.9 s
     - 0.9 s
     - 0.9 s
     - 0.7 s
   * - total
     - 16.2 s
     - 13.8 s
     - 15.0 s
     - 15.2 s

COMPARE_DEPTH 32
----------------

Until this run the testbench held its own depth of 64 and did not pass it to the block, and ``design.json`` lists
the twelve runs at the default, so neither the bench nor CI ran depth 32. The testbench now passes its
``COMPARE_DEPTH`` parameter to the block, and ``COMPARE_DEPTH=32 tests/run_bench.sh`` builds both at 32 in a
folder of their own. The new parts set their loop lengths from the depth and pass at 32 on the mended RTL. Three
of the twelve runs fail at 32 with the same lines on both RTL versions. Two take a round trip of 40 as full rate,
which holds only up to 26 at depth 32, and the third stops on a precondition of the testbench about the beats
owed after a STOP, which was not looked into further::

   test=workload          FAIL     0.2 s  BENCH FAIL workload: the workload lost 7574 cycles in 541 gaps (time 233828.7 ns, vec_clk edge 29229)
   test=round_trip        FAIL     1.3 s  BENCH FAIL round_trip: the run with a FAIL_MASK write lost 168 cycles at round trip 40 (time 761578.7 ns, vec_clk edge 95197)
   test=registers         FAIL     1.3 s  BENCH FAIL registers: bench: too few beats owed at the START (time 478976.0 ns, vec_clk edge 59872)

These checks were written for depth 64 and were left as they are, since the block is built at 64.

Not run
-------

- ``make ci-function``, the sign-off, the mutant draws and the coverage figures. The new parts may change the
  mutant and coverage counts of sign-off.
- The runs at 8.5 ns and on netlists.
- The verification notes do not list the new parts yet.
