batiste-fmt release 2.0.1
=========================

Release 2.0.1 is commit ``ec3e531``. It changes tests, scripts and documents only. The RTL, the constraints, the flow, the layout, the hand-off views and every figure that they give are those of release 2.0 (commit ``95db349``), the 125 MHz grade, and ``make signoff`` checks that the final DEF is byte for byte that of release 2.0's sign-off (``make layout-sum``, SHA-256 ``20c49a00...``).

What changed
------------

- Testbench. Every run works at 8.0 ns, ``test=cross_reset`` included, with no period of its own. Its three parts that need a given phase between the clocks now move ``reg_clk`` to it, as a board's clocks drift, instead of waiting for the periods to line up, and a case whose phase cannot be reached fails at once (run 149). Two new parts of ``test=reg_reset``, ``test=held_start`` and ``test=dropped_request``, catch two survivors of the further mutant draws (run 151), and ``busy_window_sweep`` places ``reg_clk`` so that it reaches its mutant's window at 8.0 ns too (run 154). Every test of release 2.0 stays with its checks and expected outcomes.
- Bridge checks. ``make bridge-reg-bound`` runs the bridge check's sweeps with ``reg_clk`` just above and just below two ``vec_clk`` periods at both grades, which closes what finding F3 of the review of the 125 MHz grade left open, and ``make bridge-proofs`` runs every other bridge job and reset-phase sweep at 8.0 ns as well as 8.5 ns (run 150). The bridge check's testbench takes the ``reg_clk`` period and the host's delay as plusargs.
- Current density. The report judges every signal net at the fast corner, from its extracted capacitance, the supply and the workload's activity of the power check, against 80% of the technology LEF's average limits (run 152).
- Documents. The interface specification, section Resets meeting a request, gives the reason for the lower bound of ``reg_clk``. The verification notes drop the 8.5 ns exception of ``test=cross_reset`` and answer every survivor of the seven draws (sections The 125 MHz grade and Surviving mutants).

What did not change
-------------------

The RTL (last changed at ``35fff52``), the SDC, the flow and its settings, the layout, the GDS contents, the netlists, the timing, power, IR drop, coupling and spare figures, and the hand-off views and their read-back are those of release 2.0 (runs 145 to 148). The grid and tree figures of the current density report are unchanged.

What is signed off
------------------

``make signoff`` on a clean checkout of the release commit, with an empty home folder, built the block from the RTL, found its DEF equal to that of run 148, and gave SIGNOFF PASS on all 31 checks, in the modes ``func`` and ``shift`` at the slow, typical and fast corners, with ``lock`` (the limits only), ``frozen``, ``goals`` and ``record`` among them, and every own check of the project passed, the current density report with the signal nets among them (run 153). ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 148)
     - release 2.0.1 (run 153)
   * - bench runs at 8.0 ns
     - 11 of 12, ``test=cross_reset`` at 8.5 ns
     - 12 of 12, and 12 of 12 again at 8.5 ns (run 149)
   * - twelve runs on the RTL, the sign-off's figure
     - 7.6 s
     - 9.6 s
   * - line / branch coverage
     - 99.103% / 99.115%
     - 99.359% / 99.336%
   * - mutants in the sign-off's draw, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20, the same survivors
   * - mutants in the six further draws, lowest all / control
     - not drawn on this RTL
     - 25 of 30 / 15 of 20 (run 151)
   * - strobe to first edge code / throughput
     - 5 cycles / 1.000
     - 5 cycles / 1.000
   * - bridge check at 8.0 and 8.5 ns
     - 0 faults in 1,981,448 cases each
     - the same
   * - bridge's rules just above / below the ``reg_clk`` bound
     - not run
     - 0 faults / 108 and 180 requests answered with no access (run 150)
   * - current density, grid / trees / signal nets
     - 30.8% / 9.7% / not judged
     - 30.8% / 9.7% / 3.4%
   * - final DEF, SHA-256
     - ``20c49a00...``
     - the same

Open
----

- Seeds 3 and 4 of the further draws stay at 25 of 30, one below the bar of 26. Every survivor has a test, a proof or a reason, but two of seed 3 rest on an argument, since the proof for seed 3: 10 gave no answer in 3,600 s (verification notes, section Surviving mutants).
- ``make bridge-proofs`` fails: the bus rule at the real periods gives no answer at either period, ``reg_cleared_free`` finds no difference at either and ``reg_view_meta`` none at 8.5 ns in their 60-step searches. Their mutants stay survivors with a reason, and the bus rule is proved by ratio at both periods.
- ``test=double_reset_read`` catches the bridge fault that it was added for at 8.5 ns only (run 149).
- The lower bound of ``reg_clk`` is exact for a host that moves its pins at the edge, not conservative (run 150).
- Everything that release 2.0 left open and that this release does not change still stands (README, section Status).
