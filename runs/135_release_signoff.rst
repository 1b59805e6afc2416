Sign-off of release 1.4.1
=========================

This run is ``make signoff`` on a fresh clone of ``774f0b6``, with an empty home folder. It built the routed
block of release 1.3 again from its commit ``4d21afe`` (``18_hold_eco.def: OK`` against run 126's checksum),
made the FAIL_MASK change of release 1.4 on it and the GDS, synthesized the RTL as the equivalence reference,
ran the whole sign-off with the grown testbench and then the project's own checks, and took 23.3 minutes.
Later commits change only documents and run records.

::

   PASS  lock, design, size, structure, bench, placement, crossings, antenna, grid, parasitics, electrical,
         corners, slack, coverage, equiv, frozen, clocks, constrained, exceptions, power, sdc, routing, macros,
         rtl, lvs, ir, drc, gatesim, mutants, goals, record
   N/A   rebuilt, levels, faults
   SIGNOFF PASS batiste_fmt: 31 passed; not applicable: rebuilt, levels, faults

The own checks passed (scan shift, four-state reset, utilization, insertion delay and skew, clock routing,
spare report, coupling, current density, change report), and the last of them, ``make layout-sum``, found
the final DEF equal to that of run 129::

   cd build/flow/route && sha256sum --check --strict .../flow/eco/release_1.4.sha256
   19_metal_eco.def: OK

The testbench in the sign-off
-----------------------------

Against tag ``v1.4`` the testbench of the release commit shows additions only. Beyond the eight parts of run
133 it holds two tasks that only ``make mutant-proofs`` runs by name (``busy_window_sweep`` and
``capture_write_sweep``), which no run of ``design.json`` calls::

   $ git diff --numstat v1.4 v1.4.1 -- tb model
   34      0       tb/batiste_fmt_tb.sv
   529     0       tb/batiste_fmt_tests.svh

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 99.086 % (759 of 766), branches 99.095 % (438 of 442)
   PASS  gatesim      24 of 24 items passed (the twelve runs on the synthesized and the final netlists,
                      each from three random starts and from all ones)
   PASS  mutants      all 90 % (27 of 30 caught, 1 set aside); control 95 % (19 of 20 caught)
         survivor 1 (all): rtl/fmt_formatter.sv:193: u_formatter.g_dout[3].dout is never reset
         survivor 2 (all): rtl/fmt_reset_sync.sv:12: u_reg_bridge.u_vec_side_reset_sync.meta is never reset
         survivor 8 (all): rtl/fmt_reset_cross.sv:41: u_reg_bridge.u_reg_reset_cross.target_cleared_n stuck at 0
         survivor 105 (control): rtl/fmt_prefetch.sv:130: bit 8 of 'available_base - 10'd1' stuck at 0 ...

The sign-off draw is the same as in run 129, and so are its four survivors. The sign-off's own figure for the
twelve runs on the RTL (``rtl_simulation_s``) is 9.3 s, against 8.2 s in run 129 and the limit of 40 s. The
bench figures are unchanged: 5 cycles from strobe to edge code and 1.000 vector per cycle. The ``gatesim`` and
``mutants`` checks took 605 s and 692 s, against 500 s and 587 s in run 129.

Against release 1.4
-------------------

Every layout figure is that of run 129, as the DEF is the same: setup +0.247 ns at slow, hold +0.177,
+0.094 and +0.044 ns at slow, typical and fast, 41.01 mW on the workload, 0.05% static drop, 0 DRC and LVS
faults, the ``frozen`` item with 0 cells added, removed, resized or moved and 147 nets rerouted against release
1.3. The ``record`` item found every recorded figure within its tolerance, so nothing was recorded again.

CI
--

``.ci/run`` on a fresh clone of ``774f0b6``, started with an empty environment apart from ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, passed in 230 s (3.8 minutes).

Not run
-------

- The hand-off views were not written again, since the layout, the netlists and the constraints are those of
  release 1.4. Those of run 130 stand.
- The kit's extra DRC rules were not run again. Run 131 ran them on the same DEF.
