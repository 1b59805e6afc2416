Control net trees of release 1.0
================================

This run is ``make control-net-report`` at commit ``e448f5a`` on the final database (``17_signoff_eco``)
of a rebuild of the release commit ``21379d7``, with the synthesis netlist and the stage DEFs of the
same build. It took about one second on 2 threads. Make was told to take the final database as it was
(``-o``), so nothing was rebuilt. To see when each tree grew, the same script was also run on the
databases of the earlier stages, each time with the list of stage files ending at that stage.

Release 1.1 does not change these nets, and the figures are a base for later work on the recovery
path. The same target on the final database of release 1.1 (``18_hold_eco``, after the hold ECO of
run 111, at commit ``276ad18``) gave the same report line for line apart from the database and the stage
list, so the hold ECO added no buffer to these trees.

Trees
-----

The reset trees start at the output of the bypass multiplexer of their synchronizer, the scan trees at
their ports. Depth counts the buffers and inverters between the root and a sink.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - buffers and inverters
     - depth, max
     - created in global placement / detailed placement / timing repair
   * - ``vec_clk`` reset (``u_vec_reset_sync``)
     - 6,048 ``RESET_B``
     - 1,140: 884 buf_1, 220 buf_2, 15 buf_4, 21 buf_8
     - 24
     - 950 / 130 / 60
   * - ``reg_clk`` reset (``u_reg_bridge.u_reg_side_reset_sync``)
     - 11 ``RESET_B``
     - 1 buf_1
     - 1
     - 1 / 0 / 0
   * - ``scan_en``
     - 7,110 ``SCE`` (6,249 flops, 861 clock gates)
     - 1,488: 920 buffers, 568 inverters
     - 22
     - 940 / 247 / 301
   * - ``scan_mode``
     - 3 multiplexer selects
     - 14: 1 buf_8, 9 buf_4, 4 buf_2
     - 12
     - 0 / 0 / 14

No buffer of these trees comes from any other stage.
The buffers of global placement are all named ``rebuffer``. Those of detailed placement are
``load_slew`` and ``fanout`` on the reset tree (90 and 40) and ``rebuffer`` on ``scan_en``, and those
of timing repair are ``fanout`` and ``load_slew``. No name was found to have been dropped by one stage
and given out again by a later one. The ``vec_clk`` reset sinks spread over levels 3 to 24, with the
most (692) at level 10.

The longest ``vec_clk`` reset chain ends at the loop head registers of the sequencer::

   longest chain, 24 cells, root to u_sequencer.g_loop_head\[0\].head0\[54\]$_DFF_PN0_/RESET_B
     load_slew10792         sg13g2_buf_2               3 9_detail_place        866.6    372.3
     rebuffer6489           sg13g2_buf_2               1 7_global_place       1016.4    372.3
     load_slew12284         sg13g2_buf_4               3 9_detail_place       1115.5    372.3
     rebuffer6493           sg13g2_buf_1               1 7_global_place       1312.8    372.3
     load_slew12288         sg13g2_buf_8               1 9_detail_place       1314.0    368.6
     load_slew10794         sg13g2_buf_1               1 9_detail_place       1060.8    372.3
     load_slew12299         sg13g2_buf_8               1 9_detail_place       1064.9    372.3
     rebuffer6690           sg13g2_buf_2               4 7_global_place       1188.2    251.4
     ...
     rebuffer5835           sg13g2_buf_1               8 7_global_place       1680.0    421.5
     rebuffer6173           sg13g2_buf_1               6 7_global_place       1717.4    413.9
     cells: 4 sg13g2_buf_1 17 sg13g2_buf_2 1 sg13g2_buf_4 2 sg13g2_buf_8
     walk 2422 um, root to sink 917 um

Sixteen of its cells come from global placement and eight from detailed placement. The columns are the
loads of each cell, its stage and its center in um. The chain runs east, back west, south to the
bottom of the die and north again, 2,422 um from cell to cell to reach a register 917 um from the root.
In the sign-off ECO's setup report of the same build, its 24 buffers take 5.74 ns of the recovery path
at slow, which meets its check::

      2.697 ^ u_vec_reset_sync.u_bypass/X (sg13g2_mux2_1)
      8.439 ^ rebuffer6173/X (sg13g2_buf_1)
      8.442 ^ u_sequencer.g_loop_head[2].head0[56]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
      1.374   slack (MET)

The ``scan_en`` chain has 22 cells, 14 of them inverters, and walks 3,438 um to a compare register
1,372 um from the port. The ``scan_mode`` chain is a row of repeaters along the 1,917 um from its port
on the east edge to the ``reg_clk`` synchronizer on the west edge, with one load on most cells.

Growth by stage
---------------

.. list-table::
   :header-rows: 1

   * - after
     - ``vec_clk`` reset, buffers / depth
     - ``scan_en``, buffers / depth
     - ``scan_mode``, buffers / depth
   * - power grid and every stage before it
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - global placement
     - 1,012 / 15
     - 1,150 / 21
     - 0 / 0
   * - detailed placement, clock tree
     - 1,080 / 24
     - 1,187 / 21
     - 0 / 0
   * - timing repair, and every later stage
     - 1,140 / 24
     - 1,488 / 22
     - 14 / 12

Cause
-----

Synthesis leaves the multiplexer driving all 6,048 reset pins, and no stage of the flow builds a tree
for a net that is not a clock. Every buffer on these nets was added by a repair that works net by net
to the transition, load and fanout limits (1.0 ns, and a fanout of 8 from the cell Liberty) and to
setup slack. None of them plans the depth of a net.

The timing-driven global placement built the reset tree. Its first repair, early in placement, added
53,086 um2 of buffers and sizes over the whole block. The reset tree came out of placement with 1,012
buffers in 15 levels, mostly buf_1 each driving the fanout limit or close to it.
Of the 950 that remain, 424 drive 8 loads. Most of those loads are registers, though, and the buffers
branch slowly. In the final tree 474 buffers drive only sinks and 369 drive exactly one other buffer,
so the tree is strings of groups of up to eight registers, each group's buffer feeding the next.

Detailed placement added 130 buffers to the tree and removed 62 of the placement's, and the depth went
from 15 to 24. Its repair for the limits put ``load_slew`` buffers in series on the links between
the groups. In the longest chain, three of them in a row
drive one load each. The setup repairs, in that stage and later, work on paths below their margin, and
the recovery path meets its check (by 1.374 ns at slow on the final block), so none of them had a
reason to shorten it. The timing repair stage added 60 more buffers to the tree, 56 of them for
fanout, without adding a level.

``scan_en`` and ``scan_mode`` are held at 0 by case analysis in the functional mode, so the setup
repairs see no path through them. ``scan_mode`` got its buffers only in the timing repair stage, which
lifts the case analysis while it repairs the limits.

A tree of fanout 8 reaches 6,048 pins in five levels (8^4 is 4,096).

Not checked
-----------

- The report counts cells and levels, and it does not time the trees. The recovery figures above come
  from the stage's own report and were not timed again.
- The stage of a buffer is found by its instance name. A buffer that a later repair removed and then
  added again under its old name would be credited to the later stage. The report gives their count
  when there are any, and there were none.
- The third synchronizer, the ``vec_clk`` half of the register bridge, drives one pin and is not
  reported.
- ``make control-net-report-fault`` failed as expected on a global placement DEF cut off inside its
  components, on a stage DEF that does not exist and on a reset root given as the multiplexer's data
  input.
