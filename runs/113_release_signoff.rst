Sign-off of release 1.1
=======================

This run is ``make signoff`` on a fresh clone of the release commit ``2a5ca14``, with an empty home
folder, followed by the hand-off (run 114) and the fault targets on the same build. ``make signoff``
rebuilt synthesis and every layout stage, the hold ECO with its sign-off parasitics run included, and
took 14.6 minutes. The figures in ``runs/signoff.csv`` had been recorded from a build of the same layout
(commit ``c39b250``, ``--record``).

============================  =======  =========================================
step                          minutes  result
============================  =======  =========================================
``make signoff``              14.6     SIGNOFF PASS, own checks pass
``make handoff``              3.2      fifteen views and the manifest (run 114)
``make handoff-check``        2.4      pass (run 114)
``make handoff-check-fault``  2.6      the three faults fail as expected
``make check-faults``         0.5      every fault fails as expected
``make frozen-fault``         1.0      frozen fails on the moved cell's placement
``make control-net-report``   0.0      the trees of run 112, unchanged
``.ci/run``                   3.8      pass, on a clean clone of ``757e9b3``
============================  =======  =========================================

::

   PASS  lock, design, size, structure, bench, placement, crossings, antenna, equiv, parasitics, grid,
         electrical, corners, slack, coverage, frozen, constrained, clocks, exceptions, rtl, sdc, power,
         routing, macros, gatesim, ir, mutants, lvs, drc, goals, record
   N/A   rebuilt, levels, faults
   SIGNOFF PASS batiste_fmt: 31 passed; not applicable: rebuilt, levels, faults

   PASS scan_shift_sim
   PASS reset_sim
   utilization            58.33 %
   PASS utilization
   insertion delay max    2.335 ns (limit 2.700)
   insertion delay min    1.942 ns
   skew                   0.394 ns (limit 0.600)
   PASS clock_tree_report
   violations             0 pieces, 0.0 um in all, longest first
   PASS clock_route_check

The corners are the kit's three, each with the kit's cell Liberty of revision 0.1.4, which the layout
and the views read too. The ``frozen`` item compares the final layout with ``17_signoff_eco``, the routed
block of release 1.0 rebuilt in the same run::

   frozen logic 0 changes, placement 0 changes, clock_tree 0 changes, pins 0 changes,
          pin_order 0 changes, outline 0 changes
   cells_added 170, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 349

The DEF of the hold ECO and the final netlist of this build are byte for byte those of the working build
of runs 111 and 115.

.. list-table::
   :header-rows: 1

   * - figure
     - run 109 (``21379d7``, Liberty 0.1.3)
     - start of run 111 (layout of 1.0, Liberty 0.1.4)
     - run 113 (``2a5ca14``, Liberty 0.1.4)
   * - setup slack, func, slow / typ / fast (ns)
     - +0.436 / +2.610 / +3.161
     - +0.239 / +2.566 / +3.123
     - +0.233 / +2.566 / +3.123
   * - hold slack, func, slow / typ / fast (ns)
     - +0.169 / +0.081 / +0.035
     - +0.122 / +0.056 / +0.002
     - +0.182 / +0.096 / +0.045
   * - shift, setup at slow / hold at fast (ns)
     - +27.310 / +0.035
     - +27.255 / +0.002
     - +27.255 / +0.045
   * - insertion and skew, own check at slow with the derate
     - 1.942 to 2.335 ns, 0.394 ns
     - not run
     - 1.942 to 2.335 ns, 0.394 ns
   * - sign-off clock latency, skew, pin slew at typical
     - 1.877 ns, 0.308 ns, 80 ps
     - not run
     - 1.877 ns, 0.307 ns, 81 ps
   * - port skew (registers at ports against the mean)
     - 0.147 ns
     - not run
     - 0.147 ns
   * - cells placed, cell area, utilization
     - 29,747, 658,137 um2, 58.3%
     - the same layout
     - 29,917, 659,471 um2, 58.3%
   * - hold cells, SRAM inputs / others
     - 484 / 167
     - the same layout
     - 484 / 337
   * - wire length
     - 2.92 m
     - the same layout
     - 2.92 m
   * - power of the workload, of it the clock, static drop
     - 46.4 mW, 16.5 mW, 0.05%
     - not run
     - 46.8 mW, 16.8 mW, 0.05%
   * - coverage, mutants all / control
     - 99.1 / 99.1%, 27 of 30 / 19 of 20
     - not run
     - 99.1 / 99.1%, 27 of 30 / 19 of 20

The middle column is the sign-off's slack run on the rebuilt release 1.0 layout with the new corners, at
the start of run 111, and agrees with the read-back of run 110. The hold ECO moved setup at slow by 6 ps,
on the same path from ``u_sequencer.v_word[60]`` to ``u_replay.next_address[7]``, and took no part of the
clock tree, so the insertion, skew and port skew are those of release 1.0. Power rose by 0.4 mW with the
170 hold cells.

Not run
-------

- The kit's extra DRC rules are not part of this run, as at a release of over 10,000 cells. ``make
  drc-extra`` ran them on the GDS of the same layout, and they passed (run 115). The density rules were not run, because
  the block carries no metal fill.
- The project's equivalence run was not repeated on the final netlist, which rests on the sign-off's
  ``equiv`` and ``rtl`` items (both passed).
