Sign-off from a clean checkout
==============================

This run is ``make signoff`` on a fresh clone of commit ``f86362a``: synthesis and every layout
stage to the GDS, the whole sign-off command, then the project's own checks. It includes the clock
gate grouping of run 009, which had been built only in a folder of its own before. The build took
about 3 minutes and the sign-off 17 (``signoff run signoff/batiste_fmt.toml -j 8``). The figures were
then written to ``runs/signoff.csv`` by a second run on the same build,
``signoff run signoff/batiste_fmt.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions``.

::

   PASS  lock, design, size, structure, bench, placement, crossings, grid, equiv, antenna, coverage,
         rtl, parasitics, electrical, corners, slack, clocks, constrained, exceptions, power, sdc,
         routing, macros, ir, gatesim, mutants, lvs, drc, goals, record
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS batiste_fmt: 30 passed

   PASS scan_shift_sim
   PASS reset_sim
   utilization            54.32 %
   PASS utilization
   insertion delay max    2.221 ns (limit 2.700)
   insertion delay min    1.896 ns
   skew                   0.324 ns (limit 0.600)
   PASS clock_tree_report
   violations             0 pieces, 0.0 um in all, longest first
   PASS clock_route_check

.. list-table::
   :header-rows: 1

   * - figure
     - run 103 (block of run 008)
     - run 104 (clean build of ``f86362a``)
   * - setup slack, func, slow / typ / fast (ns)
     - +0.201 / +2.838 / +3.287
     - +0.359 / +2.937 / +3.341
   * - hold slack, func, slow / typ / fast (ns)
     - +0.274 / +0.129 / +0.030
     - +0.278 / +0.170 / +0.085
   * - shift, setup at slow / hold at fast (ns)
     - +26.935 / +0.030
     - +27.028 / +0.085
   * - sign-off clock latency, skew, pin slew at typical
     - 1.890 ns, 0.392 ns, 124 ps
     - 1.790 ns, 0.214 ns, 85 ps
   * - port skew (registers at ports against the mean)
     - 0.147 ns
     - 0.097 ns
   * - cells placed, cell area, utilization
     - 31,482, 676,238 um2, 59.0%
     - 30,443, 656,060 um2, 58.2%
   * - wire length
     - 3.06 m
     - 2.87 m
   * - power of the workload, static drop
     - 44.8 mW, 0.04%
     - 44.0 mW, 0.04% (0.50 mV)
   * - clock routing check
     - 100 pieces, 262 um
     - 0 pieces

Every check of the sign-off command and every own check passes on this build, so the block is signed
off at this commit. The kit's extra DRC rules and its density rules were not run, as at a release of
over 10,000 cells.
