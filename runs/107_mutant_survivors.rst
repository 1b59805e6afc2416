Surviving mutants measured
==========================

This run repeats the mutant check on the RTL of run 106 (last RTL change ``09a56f5``) and measures the four
mutants that survive it, which the batiste-fmt verification note had argued away without a run. The testbench and
the RTL are unchanged, so the check gives the figures of run 106 again::

   signoff run signoff/batiste_fmt.toml --only mutants -j 4 --out build/mutants
   PASS  mutants      2 of 2 items passed, 149 s
         survivor 1 (all): rtl/fmt_formatter.sv:193: u_formatter.g_dout[3].dout is never reset
         survivor 2 (all): rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_vec_side_reset_sync.meta is never reset
         survivor 8 (all): rtl/fmt_reset_cross.sv:41: u_reg_bridge.u_reg_reset_cross.target_cleared_n stuck at 0
         survivor 104 (control): rtl/fmt_prefetch.sv:130: bit 8 of 'available_base - 10'd1' stuck at 0 ...

``mutants/mutants.csv`` gives 27 of 30 caught with 1 set aside in the draw over all modules, and 19 of 20
caught with 1 set aside in control logic.

What was run
------------

``make mutant-proofs`` runs ``tests/formal/mutant_proof.py`` on each mutant in a copy of the RTL. A miter
compares the RTL and the copy from a start of zeros, with the SRAM outputs shared and their input pins
compared. Where the miter is too deep, a job proves an invariant of the RTL alone, or an event-driven
simulation of the register bridge sweeps the reset phases and compares when ``reg_ack`` rises. The
batiste-fmt verification note, section Surviving mutants, lists what each job assumes.

.. list-table::
   :header-rows: 1

   * - mutant
     - argued in run 106
     - measured here
   * - ``g_dout[3].dout`` never reset
     - invisible
     - invisible, proved (formatter and register file, 52 s)
   * - ``u_vec_side_reset_sync.meta`` never reset
     - invisible
     - ``reg_ack`` 25 ns early after a long ``vec_rst_n``
   * - ``u_reg_reset_cross.target_cleared_n`` stuck at 0
     - invisible
     - ``reg_ack`` 25 ns late in the RTL after a ``reg_rst_n`` pulse under 0.5 ns
   * - bit 8 of the count less one stuck at 0
     - invisible
     - invisible, proved (fill port and prefetch, 6-step induction)

Result lines::

   PASS dout3_reset: EQUAL (52 s); expected EQUAL
   PASS vec_sync_meta: DIFFER (bus_request differs at step 38, 19 s, ...); expected DIFFER
   PASS vec_sync_meta_sweep: DIFFER (in 33 of 1208 cases, first vec_rst_n 200 ns, step 0: reg_ack rose
        190.60 ns after the release against reg_ack rose 165.60 ns after the release with the mutant)
   PASS reg_cross_echo_ratio: DIFFER (difference in frame 51, 17 s, ...); expected DIFFER
   PASS reg_cross_echo_sweep: DIFFER (in 8 of 1208 cases, first reg_rst_n 0.1 ns by a reg_clk edge,
        step 0: reg_ack rose 225.20 ns after the release against reg_ack rose 200.20 ns after the release
        with the mutant)
   PASS debt_bit8: EQUAL (proved by 6-step induction in 2 s); expected EQUAL

The seen-to-fail jobs found their differences: the formatter miter on ``g_output[7].lane`` never reset in
frame 11, the bridge search on ``u_vec_side_reset_sync.held`` stuck at 0 at step 38, the same mutant by
ratio in frame 28 and in every case of the sweep, the prefetch miter with bit 8 stuck at 1 in frame 11, and
the invariant on bit 0 at step 9.

Cause
-----

Two of the four arguments were wrong. After a long ``vec_rst_n`` the echo from the register side has
already fallen at the release, so the vector side's release flag follows its synchronizer at once and
the synchronizer's first stage sets the time. After a ``reg_rst_n`` pulse under 0.5 ns that ends just
before a rising ``reg_clk`` edge, the echo of the vector side's clear arrives one ``reg_clk`` cycle after
the register side's own synchronizer would release it, and only the RTL waits for it. Both mutants change
the time to ``reg_ack`` by one ``reg_clk`` cycle, which the interface specification bounds only from
above. No test drawn from it can catch them, so no test was added, and the design is not changed for a
mutant.

Not decided or not run
----------------------

- The miter of the echo mutant at the real periods, on a 0.25 ns grid, gave no answer in 1,514 s
  (``tests/formal/mutant_proof.py reg_cross_echo``), and its bounded search found no difference in 60
  steps (1,413 s, ``--depth 60``). The grid is too coarse for the 0.1 ns pulse of the sweep. The job
  runs only by name.
- The formatter proof assumes that a timing-set request never meets a vector held for issue, and the
  prefetch proof that no second skip is raised while one waits for fill. Neither was proved on the whole
  design.
- The sweep models the register file as a one-cycle answer, and covers the pulse shapes listed in the
  verification note, not every one.
- The whole bench, the coverage and the gate-level runs were not repeated, since neither the RTL nor the
  testbench changed.
