Clock tree and global route on the first floorplan
==================================================

This run took the placement of run 002 (``COMPARE_DEPTH`` 64, 6,145 ``vec_clk`` sinks, 101 clock
gates) through the clock tree, the timing repair and global routing with ``make
build/flow/route/12_global_route.odb``. It stopped there on purpose, because global routing
overflowed and detailed routing is only started without overflow.

Clock tree
----------

The trunk, taps, two-port branches and gate buffers were built by script, the leaves by the tree
builder, and the subtrees were then balanced on a global route. At the slow corner with the derates,
on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion delay (ns)
     - spread (ns)
   * - ``vec_clk``
     - 6,145
     - 2.064 to 2.407
     - 0.343
   * - ``reg_clk``
     - 86
     - 1.015 to 1.074
     - 0.059

The tree builder left groups of up to 32 sinks on one buffer under the formatter output gates and
took no notice of the fanout limit of 8. The clock stage now splits such nets itself (24 buffers
here). The compare in-flight queue has one gate for each of its 64 entries, and the flops of one entry
are spread over 550 to 890 um of the compare rows, so these gated trees are much larger than the
250 um of the plan.

Hold repair
-----------

SRAM inputs were padded to 0.1 ns with 505 delay cells, placed at the first load behind the
launching register where its setup slack allowed (16 pins were left to the general repair). The
general repair at a margin of 0.05 ns then added 2,120 hold buffers, most of them on scan data
inputs, whose hold checks stay on in the functional mode and are the shift paths of the scan mode.
Area grew from 1,308,075 to 1,408,407 um2 (54% to 58%).

Global route
------------

With the layer adjustments of the closing notes (0.65 on Metal2, 0.5 on Metal3, 0.15 above) the
route overflowed by 5,141 tracks, and by 697 with 0.2, 0.1 and 0. Nearly all of it is vertical, in
the two gaps between facing SRAMs::

   [INFO GRT-9010] 440 gcell edges exceed the adjusted capacity by 697 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (950.4, 691.2) (979.2, 720.0) um: 128% of what detailed routing can fill

About 570 nets cross the 120 um gap between the capture and replay SRAMs, and about 260 the 60 um gap
between T1 and T2, which is more than Metal2 and Metal4 can carry there. A trial with wider gaps is
run 004.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
     - global route
   * - setup WNS, TNS (ns), slow
     - +0.365, 0
     - +0.107, 0
     - -0.260, -0.390
   * - hold WNS (ns), slow / fast
     - -0.801 / -0.365
     - +0.123 / +0.045
     - +0.117 / +0.031
   * - overflow (tracks)
     -
     -
     - 697

Not checked here: detailed routing, antennas after routing, the clock routing rule on wires.
The timing of this run rests on global-route estimates.
