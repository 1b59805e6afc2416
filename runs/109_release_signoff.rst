Sign-off of release 1.0
=======================

This run is the README followed from its start on a fresh clone of the release commit ``21379d7``, with an
empty home folder: the test command, ``make place``, ``make signoff``, ``make handoff``,
``make handoff-check``, and then the fault targets and the cell report. Every step ended with exit 0, and
none needed a change to the README or the build. ``make signoff`` took 11.6 minutes, synthesis and every
layout stage included. The figures in ``runs/signoff.csv`` had been recorded from a build of the same
layout (commit ``bb4cd4a``).

============================  =======  =======================================
step                          minutes  result
============================  =======  =======================================
``make ci``                   3.3      pass
``make place``                0.0      nothing left to build after ``make ci``
``make signoff``              11.6     SIGNOFF PASS, own checks pass
``make handoff``              2.1      eleven views and the manifest (run 110)
``make handoff-check``        2.1      pass (run 110)
``make handoff-check-fault``  0.8      both faults fail as expected
``make check-faults``         0.5      every fault fails as expected
============================  =======  =======================================

::

   PASS  lock, design, size, structure, bench, placement, crossings, equiv, grid, coverage, antenna,
         parasitics, electrical, corners, slack, rtl, constrained, clocks, exceptions, sdc, routing,
         power, macros, lvs, gatesim, drc, ir, mutants, goals, record
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS batiste_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS scan_shift_sim
   PASS reset_sim
   utilization            58.28 %
   PASS utilization
   insertion delay max    2.335 ns (limit 2.700)
   insertion delay min    1.942 ns
   skew                   0.394 ns (limit 0.600)
   PASS clock_tree_report
   violations             0 pieces, 0.0 um in all, longest first
   PASS clock_route_check

The ``goals`` item now covers ``die_area_um2``, 2,533,390 um2 against at most 2,579,040 um2. The scan
shift simulation pushed patterns through chains of 879 or 880 flops (0 to 6, ``vec_clk``) and 92 (7,
``reg_clk``), and the four-state reset simulation found no unknown among 1,626 ``vec_clk`` and 553
``reg_clk`` samples.

The DEF and the netlist of this build are byte for byte those of a build of commit ``992ec0a`` made an hour
earlier, and the GDS differs only in the time stamps that the merge writes. The kit's extra DRC rules were
run on the GDS of that build, with ``extra_rules = true`` in a copy of the configuration outside the
repository (``signoff run ... --only drc``), and passed::

   PASS  drc          3 of 3 items passed, 3496 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
         note: density was not checked

The density rules were not run, because the block carries no metal fill.

.. list-table::
   :header-rows: 1

   * - figure
     - run 106 (``2572885``)
     - run 109 (``21379d7``)
   * - setup slack, func, slow / typ / fast (ns)
     - +0.400 / +2.917 / +3.334
     - +0.436 / +2.610 / +3.161
   * - hold slack, func, slow / typ / fast (ns)
     - +0.235 / +0.141 / +0.067
     - +0.169 / +0.081 / +0.035
   * - shift, setup at slow / hold at fast (ns)
     - +26.773 / +0.067
     - +27.310 / +0.035
   * - insertion and skew, own check at slow with the derate
     - 1.873 to 2.197 ns, 0.324 ns
     - 1.942 to 2.335 ns, 0.394 ns
   * - sign-off clock latency, skew, pin slew at typical
     - 1.807 ns, 0.320 ns, 79 ps
     - 1.877 ns, 0.308 ns, 80 ps
   * - port skew (registers at ports against the mean)
     - 0.130 ns
     - 0.147 ns
   * - die
     - 2012.64 x 1281.42 um (1.571:1)
     - 2012.64 x 1258.74 um (1.5989:1)
   * - synthesis cells, cells placed, cell area, utilization
     - 17,732, 31,254, 666,914 um2, 58.6%
     - 17,732, 29,747, 658,137 um2, 58.3%
   * - hold cells, SRAM inputs / others
     - 534 / 1,559
     - 484 / 167
   * - wire length
     - 2.84 m
     - 2.92 m
   * - power of the workload, of it the clock, static drop
     - 47.1 mW, 17.0 mW, 0.05%
     - 46.4 mW, 16.5 mW, 0.05%
   * - coverage, mutants all / control
     - 99.1 / 99.1%, 27 of 30 / 19 of 20
     - 99.1 / 99.1%, 27 of 30 / 19 of 20

Hold at the fast corner is 32 ps lower than in run 106, because the repair no longer pads the ends that
meet its margin. The 50 ps hold uncertainty of the constraints lies under it.
