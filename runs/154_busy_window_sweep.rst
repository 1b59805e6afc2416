The busy window sweep at 8.0 ns
===============================

In run 150 the sweep ``busy_window_sweep`` of the mutant proofs gave the same figures for the RTL and for the
mutant of seed 3: 26 in all 30 cases at 8.0 ns, so the job missed its expected difference at that period. This
run appends 40 cases to the sweep that place ``reg_clk`` at a chosen phase against ``vec_clk``, and runs the job
at both periods. The RTL is that of release 2.0 (``35fff52``) and did not change. The testbench is that of
``8346927``. Everything ran on two threads.

What was run:

- ``python3 tests/formal/mutant_proof.py --timeout 1800 --simulator tools/netlist_sim.sh --vec-period 8.0 --out
  build/formal/vec_8.0 busy_window_sweep``, and the same with ``--vec-period 8.5 --out build/formal/vec_8.5``,
  before and after the change.
- The job at 8.0 ns on a copy of the new cases that starts the access one ``reg_clk`` cycle early, to see the
  testbench's new check fail.
- A probe in the testbench, for this run only and not committed, that printed the ``vec_clk`` edge at which the
  HALT issued and the edge at which the register file took the strobe, with its refusal bit.
- ``BENCH_THREADS=2 tests/run_bench.sh`` after the change.

Cause
-----

The mutant drops ``issue_valid``, ``valid_e2`` and ``valid_e3`` from ``formatter_busy`` and keeps ``valid_e4``.
The register file refuses a timing-set access when the refusal flop, which samples ``formatter_busy`` and the
engine's running state one edge ahead, is set at the edge that takes the strobe. The probe showed that the
mutant serves the write where the register file takes the strobe at the second or third rising ``vec_clk`` edge
after the edge that samples the HALT's issue. One edge earlier the running state still refuses it, and one edge
later ``valid_e4`` does, on both sides. The window is therefore two edges wide at both periods.

The bridge registers the strobe at the third rising ``vec_clk`` edge after the ``reg_clk`` edge that takes the
request, which comes 37.5 ns after ``reg_req`` rises. The first 30 cases raise ``reg_req`` at the first falling
``reg_clk`` edge after d cycles, so up to three ``vec_clk`` cycles of their delay come from the phase that the
case before left. At 8.0 ns the HALT left 7, 7 and 8 edges after ``reg_req`` for d 0 to 2 and 4 for d 3, and
never at the phase that puts the strobe in the window. At 8.5 ns d 0 reaches it.

Fix
---

The new cases follow the first 30 and leave them as they were. For each d from -1 to 3 and each of eight phases
(a rising ``reg_clk`` edge 0.45 to 7.45 ns after a rising ``vec_clk`` edge, in steps of 1 ns), the case places
``reg_clk`` with ``reg_phase`` while the run waits for its fill. It then raises the fill at the falling
``vec_clk`` edge d cycles ahead of the falling ``reg_clk`` edge that raises ``reg_req``, or one cycle after it
for d -1. Each step of d moves the strobe by one cycle against the HALT, and the phases step it within the
cycle. Each new case prints one line with the fields of the others and the phase in its name, and the
testbench fails the run when ``reg_req`` does not rise at the placed time.

Results
-------

The case lines of the first 30 cases are the same as before the change, times included, for both sides at both
periods. The job took 1.8 s at each period, against 1.2 s before.

.. list-table::
   :header-rows: 1

   * - ``vec_clk``
     - before (30 cases)
     - after (70 cases)
     - refused by the RTL, of 40 new
     - refused by the mutant, of 40 new
   * - 8.0 ns
     - same in all 30 cases
     - changes 34 of 70 cases
     - 30
     - 14
   * - 8.5 ns
     - changes 30 of 30 cases
     - changes 65 of 70 cases
     - 33
     - 17

::

   PASS busy_window_sweep: DIFFER (in 34 of 70 cases, first sweep d -1, reg_clk 6.45 ns after vec_clk: reg_req
   edge 10993, reg_ack edge 11010, HALT on edge_code at edge 11003 (req+10, ack7), ACCESS_ERROR 1, word 11111111
   against reg_req edge 10993, reg_ack edge 11013, HALT on edge_code at edge 11003 (req+10, ack10), ACCESS_ERROR 0,
   word 22222222 with the mutant); expected DIFFER

The 40 new cases fall into four groups as the strobe moves later:

.. list-table::
   :header-rows: 1

   * - group
     - 8.0 ns
     - 8.5 ns
   * - both refuse, before the window
     - 6 (d -1 at 0.45 to 5.45 ns)
     - 9 (d -1, and d 0 at 0.45 ns)
   * - the RTL refuses and the mutant serves
     - 16 (d -1 at 6.45 and 7.45 ns, d 0, d 1 at 0.45 to 5.45 ns)
     - 16 (d 0 at 1.45 to 7.45 ns, d 1, d 2 at 0.45 ns)
   * - both refuse, ``valid_e4``
     - 8 (d 1 at 6.45 and 7.45 ns, d 2 at 0.45 to 5.45 ns)
     - 8 (d 2 at 1.45 to 7.45 ns, d 3 at 0.45 ns)
   * - both serve
     - 10 (d 2 at 6.45 and 7.45 ns, d 3)
     - 7 (d 3 at 1.45 to 7.45 ns)

In the 16 cases of the window the RTL's ``reg_ack`` rises 7 to 9 cycles after the HALT left at 8.0 ns and 6 to 8
at 8.5 ns, and the mutant's 2 to 4 edges later. The acknowledge still comes after the last vector has left, so the
reason that the mutant survives (verification notes, section Survivors of the further draws) stands. From the
first case of the window on, every case at 8.0 ns is reported changed, because the mutant's later ``reg_ack``
shifts the edge counts of the rest of the sweep. At 8.5 ns five new cases (d -1 at 4.45 to 7.45 ns and d 0 at
0.45 ns) gave the same line on both sides. Why the counts line up again there was not looked into.

With the access started one ``reg_clk`` cycle early, the job fails at 8.0 ns::

   BENCH FAIL busy_window_sweep: bench: reg_req rose at 74855.950 ns, not at the placed 74880.950 ns
   FAIL busy_window_sweep: ERROR (the sweep did not build or run, see build/fault/vec_8.0/busy_window_sweep/gold.log)

The testbench stopped after 20 such mismatches.

The sweep is not part of the sign-off runs. ``tests/run_bench.sh`` passed all twelve of them at 8.0 ns in 52.6 s
of wall time, so the build of the extended testbench is sound:

::

   test=workload          pass     0.5 s
   test=branch_replay     pass     0.9 s
   test=match_edges       pass     0.7 s
   test=vec_reset         pass     0.6 s
   test=reg_reset         pass     0.6 s
   test=deskew            pass     1.7 s
   test=round_trip        pass     2.5 s
   test=pattern_errors    pass     0.8 s
   test=registers         pass     2.5 s
   test=random,seed=1     pass     1.7 s
   test=random,seed=2     pass     1.6 s
   test=cross_reset       pass     0.9 s

Not run
-------

- ``make bridge-proofs``, ``make mutant-proofs``, ``make checks`` and the sign-off. Only the job
  ``busy_window_sweep`` ran.
- The twelve bench runs at 8.5 ns.
- The mutant window was placed by the probe's edge numbers, not by a proof. The sweep remains a sweep, and the
  job's expected difference is its only verdict.
