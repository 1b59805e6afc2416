Sign-off of the review fixes, and a grown outline
================================================

This run is ``make signoff`` on a fresh clone of commit ``d84f350``, the first build of the RTL with the
256-cycle drain, the synchronous cross-domain resets and the MATCH_BEGIN rule before a closing HALT
(second review, R11 to R16). The build took about 4 minutes and the sign-off 14.

::

   PASS  lock, design, size, structure, bench, placement, crossings, grid, equiv, antenna, coverage,
         parasitics, electrical, corners, slack, clocks, constrained, exceptions, power, sdc, routing,
         macros, ir, gatesim, mutants, lvs, drc, goals, rtl
   FAIL  record       17 of 19 items passed
           fail bench_workload_start_ns: 18275, recorded as 16677 (within 334)
           fail excepted_endpoints: 13166, recorded as 13282 (within 0.02)
   SIGNOFF FAIL batiste_fmt (not signed off): 29 passed; failed: record

   PASS scan_shift_sim, reset_sim, utilization, clock_tree_report, clock_route_check

The two record items moved for known reasons. The workload now waits out the 256-cycle drain after
power-up, and the new registers change the count of endpoints under the reset exceptions. The figures
were recorded again from this build.

Reading the figures showed a fault that no check had caught. The die came out 2016.00 x 1281.42 um and
the core 1966.08 um wide, 3.36 um wider than the outline frozen at RTL freeze. The floorplan stage sized
the core from the netlist's area at 52%, and the new RTL added about 290 cells. The floorplan now takes the
frozen core size from the flow settings, and the floorplan check fails on any other die or core. On this
build it gives::

   FAIL core 1966.08 x 1228.50 um is the frozen 1962.72 x 1228.50 um
   FAIL die 2016.00 x 1281.42 um is the frozen 2012.64 x 1281.42 um

Back at the frozen outline, the clock tree came out 0.45 ns later (insertion 2.286 to 2.671 ns against the
limit of 2.7). The tree builder had put one buf_4 at the root of the west formatter tap's tree, above 679
sinks, and that tree ended 0.4 ns after the others. The balancing stage then delayed every other sink to
match. Every tree buffer that drives only tree buffers is now a buf_16 (203 buffers), which brought the
insertion back to 1.873 to 2.197 ns at the same skew (run 106).

.. list-table::
   :header-rows: 1

   * - figure
     - run 104 (``f86362a``)
     - run 105 (``d84f350``, grown outline)
   * - setup slack, func, slow / typ / fast (ns)
     - +0.359 / +2.937 / +3.341
     - +0.440 / +2.918 / +3.344
   * - hold slack, func, slow / typ / fast (ns)
     - +0.278 / +0.170 / +0.085
     - +0.194 / +0.104 / +0.049
   * - synthesis cells, placed cells
     - 17,442, 30,443
     - 17,732, 30,953
   * - die
     - 2012.64 x 1281.42 um
     - 2016.00 x 1281.42 um
   * - power of the workload
     - 44.0 mW
     - 44.6 mW
   * - insertion delay, skew (own check)
     - 1.896 to 2.221 ns, 0.324 ns
     - 1.834 to 2.158 ns, 0.325 ns
   * - coverage, mutants all / control
     - 99.0 / 99.1%, 29 of 30 / 19 of 20
     - 99.1 / 99.1%, 27 of 30 / 19 of 20

This layout is not the one handed off, because its outline is wrong. The kit's extra DRC rules were
started on its GDS and stopped when the outline fault was found.
