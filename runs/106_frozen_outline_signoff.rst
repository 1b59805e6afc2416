Sign-off at the frozen outline
==============================

This run is ``make signoff`` on a fresh clone of commit ``2572885``: the RTL of the second review
(R11 to R16, last RTL change ``09a56f5``), the floorplan held to the frozen outline, and the clock tree
with buf_16 above the leaves (run 105). The figures in ``runs/signoff.csv`` had been recorded from a build
of the same sources before the clone, with
``signoff run signoff/batiste_fmt.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions``.
The build and the sign-off took 20 minutes in all.

::

   PASS  lock, design, size, structure, bench, placement, crossings, grid, equiv, antenna, coverage,
         rtl, parasitics, electrical, corners, slack, clocks, constrained, exceptions, power, sdc,
         routing, macros, ir, gatesim, mutants, lvs, drc, goals, record
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS batiste_fmt: 30 passed

   PASS scan_shift_sim
   PASS reset_sim
   utilization            54.50 %
   PASS utilization
   insertion delay max    2.197 ns (limit 2.700)
   insertion delay min    1.873 ns
   skew                   0.324 ns (limit 0.600)
   PASS clock_tree_report
   violations             0 pieces, 0.0 um in all, longest first
   PASS clock_route_check

.. list-table::
   :header-rows: 1

   * - figure
     - run 104 (``f86362a``)
     - run 106 (``2572885``)
   * - setup slack, func, slow / typ / fast (ns)
     - +0.359 / +2.937 / +3.341
     - +0.400 / +2.917 / +3.334
   * - hold slack, func, slow / typ / fast (ns)
     - +0.278 / +0.170 / +0.085
     - +0.235 / +0.141 / +0.067
   * - shift, setup at slow / hold at fast (ns)
     - +27.028 / +0.085
     - +26.773 / +0.067
   * - sign-off clock latency, skew, pin slew at typical
     - 1.790 ns, 0.214 ns, 85 ps
     - 1.807 ns, 0.320 ns, 79 ps
   * - port skew (registers at ports against the mean)
     - 0.097 ns
     - 0.130 ns
   * - synthesis cells, cells placed, cell area, utilization
     - 17,442, 30,443, 656,060 um2, 58.2%
     - 17,732, 31,254, 666,914 um2, 58.6%
   * - die
     - 2012.64 x 1281.42 um
     - 2012.64 x 1281.42 um
   * - wire length
     - 2.87 m
     - 2.84 m
   * - power of the workload, of it the clock, static drop
     - 44.0 mW, 0.04%
     - 47.1 mW (17.0 mW clock), 0.05% (0.56 mV)
   * - coverage, lines / branches
     - 99.0% / 99.1%
     - 99.1% / 99.1%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

Every check of the sign-off command and every own check passes, so the block is signed off at this
commit. The workload power rose by 3 mW, most of it in the 203 tree buffers that are now buf_16. Four
mutants survive (three of the thirty over all modules and one of the twenty in control logic). The
reasons why no port shows them are in the verification notes, and were reasoned, not measured.

The kit's extra DRC rules are not part of the sign-off run. They were run afterwards on the same GDS,
with ``extra_rules = true`` in a copy of the configuration kept outside the repository::

   signoff run build/extra_rules.toml --only drc -j 4 --out build/drc_extra
   PASS  drc          3 of 3 items passed, 2516 s
           note: density was not checked

The density rules were not run, because the block carries no metal fill.
