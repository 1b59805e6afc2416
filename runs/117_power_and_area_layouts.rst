Layouts of release 1.2
======================

These runs built the measures that the plan derives from run 116, one or two at a time, on the same
RTL, floorplan and settings as release 1.1. Each layout was built by ``make gds`` from the stage that
its change touched, and judged by ``signoff run --only power,slack,electrical,frozen,size`` on the
hold ECO's layout, with ``make cell-report`` and the clock route check. The last one, at the tree of
commit ``886212d``, is the layout of release 1.2 (run 118 signs it off from a clean checkout).

=====  =====================================================  ======  =====  =====  ======  ======  ======
step   change                                                 cells   mW     clock  setup   hold    frozen
                                                                             mW     slow    fast
=====  =====================================================  ======  =====  =====  ======  ======  ======
113    release 1.1                                            29,917  46.78  16.79  +0.233  +0.045  pass
1      clock gates driven from the tree                       28,910  42.08  12.12  +0.135  +0.045  -
2      tie cells shared                                       27,770  -      -      -       -       -
3      planned control trees                                  27,474  42.32  12.38  +0.272  +0.039  fail
4      scan chains of release 1.1 kept                        27,520  42.32  12.38  +0.287  +0.040  pass
5      tree buffers at an eighth of their load                27,191  40.44  10.51  +0.280  +0.029  pass
6      constraints read again on extracted parasitics         27,111  40.43  10.51  +0.280  +0.044  pass
=====  =====================================================  ======  =====  =====  ======  ======  ======

Steps 1 and 2 kept the release 1.1 placement up to the tree. Step 2 was judged by the cell report and
the clock route check alone. Setup at slow moved by up to 150 ps from step to step, with the hold
ECO's and the repairs' choices on new trees, and never fell below +0.135 ns.

Clock gates
-----------

Each clock gate had a buf_4 beside its clock pin, because the router once took any net that reached a
gate's clock pin off the trunk layers. The routing hook that holds nets on the trunk rule to Metal4 and
Metal5 came later, and with it the tree can drive the gates directly. The 861 buf_4 went, and the
workload power fell by 4.7 mW, of which 4.67 mW in the clock. The clock route check found 3 pieces,
5.2 um in all, at single width on one tap net where it passes the corner of a timing-set SRAM, and no
piece in steps 2, 4, 5 and 6 on new placements.

Tie cells and control trees
---------------------------

Synthesis leaves two tie cells behind 519 buffers and inverters, and the placement repair gave each of
the 1,536 tied pins its own tie cell. The tie stage traces 1,712 tied pins back to their value, of
which 1,534 are SRAM pins and 178 register pins, and shares 291 tie cells between them: 167 drive 8
pins, 68 drive 4, and 27 stand alone, most of them at register pins.

The control tree stage took 1,079 buffers off the ``vec_clk`` reset and 1,189 buffers and inverters off
``scan_en`` at ``10_clock_tree``, and built:

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - buffers
     - levels
     - worst pin transition at slow (estimate)
     - longest walk, root to sink
   * - ``vec_clk`` reset
     - 6,048
     - 996 (limit 1,040)
     - 6
     - 0.49 ns
     - 1,955 um to a pin 615 um away
   * - ``reg_clk`` reset
     - 11
     - 4
     - 3
     - 0.27 ns
     - 58 um to a pin 25 um away
   * - ``scan_en``
     - 7,111
     - 1,159 (limit 1,220)
     - 6
     - 0.78 ns
     - 2,853 um to a pin 2,255 um away
   * - ``scan_mode``
     - 3
     - 3
     - 3
     - 0.26 ns
     - 1,917 um to a pin 1,914 um away

These are the stage's figures on the layout of step 6. The transitions are the stage's estimate
against the 1.0 ns limit of data nets, and the sign-off's ``electrical`` check found no transition,
load or fanout over its limit on these nets.

Run 112 had 1,140, 1, 1,488 and 14 buffers in 24, 1, 22 and 12 levels, and the longest reset chain
walked 2,422 um to a register 917 um from the root. The later repairs left every tree cell as the stage
built it. In the sign-off's slack run of step 6, recovery at slow has +4.137 ns (+1.448 ns in release
1.1, where 24 buffers took 5.7 ns of the path), and removal +1.013 ns at slow and +0.368 ns at fast.

Frozen and the scan chains
--------------------------

With the control trees the frozen check failed on ``logic``, with 1,565 changes: 5 scan outputs and
1,560 registers whose scan input came from another register. The scan order stage had stitched the
chains again by the leaves of the new clock tree. Listing 1,565 names as exceptions would have made the
check blind to any real change on those registers, so step 4 keeps the chains of release 1.1, flop for
flop, from a list written off its routed block. The check then passed with nothing listed. Of the
6,241 links, 1,254 join two leaf groups (1,040 when stitched by leaves), and none was below the hold
margin at the scan order stage.

Clock tree sizing
-----------------

The tree buffers above the leaves were the smallest buffer whose input capacitance reached a quarter
of the load, which made 179 of 234 of them buf_16. At an eighth there are 54 buf_16, 129 buf_8 and 47
buf_4, the balancing stages fell from 153 to 64, and the clock drew 1.87 mW less. Insertion at slow is
1.614 to 2.093 ns (limit 2.7) and skew 0.479 ns (limit 0.6), against 1.854 to 2.276 ns and 0.422 ns at
step 1.

Port budgets and the hold ECO
-----------------------------

At step 5 the sign-off read hold at fast of +0.029 ns at five input-port ends, while the hold ECO's own
timing read at least +0.046 ns on the sign-off's parasitics of the same layout. The port constraints
refer to the register nearest the mean clock arrival, which they pick when they are read, and the ECO
read them before the parasitics. Read again after the parasitics, the ECO's timing gave +0.030 and
+0.030 ns where the sign-off gave +0.031 and +0.029 ns, and the ECO padded those ends. The stages that
read extracted parasitics now read the constraints again after them.

Not run
-------

The full sign-off was run once on step 6 (every check passed but ``record``, whose figures were those
of release 1.1), and none of the other steps had it. Power was not measured at step 2.
