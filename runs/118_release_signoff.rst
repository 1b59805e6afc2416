Sign-off of release 1.2
=======================

This run is ``make signoff`` on a fresh clone of commit ``2de6de6``, with an empty home folder. The
release commit ``2121572`` differs from it only in the hand-off script, which ``make signoff`` does not
read. The run was followed by the hand-off (run 119) and the fault targets on the same build, at ``2121572``. ``make signoff``
rebuilt synthesis, every layout stage with the hold ECO and its sign-off parasitics run, and the routed
block of release 1.1 from its commit, the two builds side by side, and took 13.8 minutes. The
figures in ``runs/signoff.csv`` had been recorded from a build of the same tree (``--record``).

=============================  =======  ==================================================
step                           minutes  result
=============================  =======  ==================================================
``make signoff``               13.8     SIGNOFF PASS, own checks pass
``make handoff``               2.7      fifteen views and the manifest (run 119)
``make handoff-check``         2.4      pass (run 119)
``make handoff-check-fault``   1.8      the three faults fail as expected
``make check-faults``          0.4      every fault fails as expected
``make frozen-fault``          0.7      frozen fails on logic, 2 changes, as expected
``make control-net-report``    0.0      the trees of run 117, step 6
``make cell-report``           0.0      27,111 cells, the roles of the plan's budget
``.ci/run``                    3.2      pass, on a clean clone of ``bfb384b``
=============================  =======  ==================================================

::

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen,
         placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
         electrical, sdc, constrained, exceptions, goals, record
   N/A   rebuilt, levels, faults
   SIGNOFF PASS batiste_fmt: 31 passed; not applicable: rebuilt, levels, faults

   PASS scan_shift_sim
   PASS reset_sim
   utilization            57.04 %
   PASS utilization
   insertion delay max    2.093 ns (limit 2.700)
   insertion delay min    1.614 ns
   skew                   0.479 ns (limit 0.600)
   PASS clock_tree_report
   violations             0 pieces, 0.0 um in all, longest first
   PASS clock_route_check

The same ``make signoff`` on a fresh clone of ``bfb384b``, which adds this release's documents and run
records to the release commit, gave SIGNOFF PASS on the same 31 checks and passed every own check, in
15.1 minutes, with a DEF of the hold ECO byte for byte that of this run.

The DEF of the hold ECO and the final netlist of this build are byte for byte those of the working build
of run 117 (step 6), and the rebuilt block of release 1.1 is byte for byte the DEF of runs 113 and 115.
The ``frozen`` item compares the final layout with that block::

   frozen logic 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   cells_added 4744, cells_removed 7551, cells_resized 659, cells_moved 9367, nets_rerouted 29669

Nothing is listed under ``except``. The added and removed cells are buffers, inverters, tie cells and hold
cells, and the ``logic`` item counts no change against release 1.1.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 113 (release 1.1)
     - run 118 (release 1.2)
   * - cells placed, fillers aside
     - 29,917
     - 27,111
   * - synthesis cells other than flops / scan flops
     - 10,498 / 6,249
     - 10,500 / 6,249
   * - clock tree buffers: upper and leaf / gate drivers / gate buffers / balancing
     - 431 / 861 / 861 / 117 (with 15 root, trunk, tap and branch cells)
     - 409 / 0 / 862 / 64 (with 15)
   * - clock gate copies
     - 760
     - 761
   * - control tree buffers: ``vec_clk`` reset / ``reg_clk`` reset / ``scan_en`` / ``scan_mode``
     - 1,140 / 1 / 1,488 / 14, up to 24 / 1 / 22 / 12 levels
     - 996 / 4 / 1,159 / 3, up to 6 / 3 / 6 / 3 levels
   * - tie cells
     - 1,536
     - 291
   * - other placement / repair buffers
     - 3,807 / 856 (those of the control trees taken out)
     - 3,743 / 875
   * - hold cells, SRAM inputs / others
     - 484 / 337
     - 486 / 231
   * - cell area, utilization
     - 659,471 um2, 58.3%
     - 628,202 um2, 57.0%
   * - workload power at typical
     - 46.8 mW
     - 40.4 mW
   * - of it clock tree cells and gates / registers / combinational / SRAMs
     - 16.8 / 13.2 / 3.2 / 13.6 mW
     - 10.5 / 13.1 / 3.1 / 13.6 mW
   * - setup slack, func, slow / typ / fast (ns)
     - +0.233 / +2.566 / +3.123
     - +0.280 / +2.540 / +3.104
   * - hold slack, func, slow / typ / fast (ns)
     - +0.182 / +0.096 / +0.045
     - +0.169 / +0.088 / +0.044
   * - shift, setup at slow / hold at fast (ns)
     - +27.255 / +0.045
     - +27.249 / +0.044
   * - recovery at slow / removal at fast (ns)
     - +1.448 / not recorded
     - +4.137 / +0.368
   * - insertion and skew, own check at slow with the derate
     - 1.942 to 2.335 ns, 0.394 ns
     - 1.614 to 2.093 ns, 0.479 ns
   * - sign-off clock latency and skew at typical
     - 1.877 ns, 0.307 ns
     - 1.723 ns, 0.254 ns
   * - port skew (registers at ports against the mean)
     - 0.147 ns
     - 0.091 ns
   * - static IR drop
     - 0.05%
     - 0.04%
   * - wire length
     - 2.92 m
     - 2.86 m
   * - coverage, mutants all / control
     - 99.1 / 99.1%, 27 of 30 / 19 of 20
     - 99.1 / 99.1%, 27 of 30 / 19 of 20

The tree builder's buffers number 409 against 431. The own check's skew at slow rose by 85 ps to
0.479 ns, with the replay SRAM's clock pin earliest at 1.614 ns, and stays under 0.6 ns. The
sign-off's clock latency and skew are its own figures at typical.

Not run
-------

- The kit's extra DRC rules are not part of this run, as at a release of over 10,000 cells. ``make
  drc-extra`` ran them on the GDS of the same build, and they passed (run 120). The density rules were
  not run, because the block carries no metal fill.
- The project's equivalence run was not repeated on the final netlist, which rests on the sign-off's
  ``equiv`` and ``rtl`` items (both passed).
