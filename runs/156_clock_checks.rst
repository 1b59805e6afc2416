Clock routing and clock tree checks
===================================

We mended two of the project's own clock checks and ran them on the layout built from ``fddddb0`` (RTL of
``35fff52``). That layout is release 2.0's. ``make layout-sum`` passes on its final DEF::

   release DEF  20c49a002cb5921e6e37ac67d8ecb2f177ea7bd36ee3aca7b1ecae957d98f585
   built DEF    20c49a002cb5921e6e37ac67d8ecb2f177ea7bd36ee3aca7b1ecae957d98f585  build/base/route/18_hold_eco.def
   PASS layout_sum: the built block is the released one byte for byte

The final database, its DEF, its slow-corner SPEF and the placed database of that build were copied into the
build folder, and every target below was run on the copies with ``ROUTED_DB``, ``CLOCK_DB`` and ``PLACED_DB``
(``ROUTE_BUILD`` for ``layout-sum``) set on the make command line.

Clock routing check
-------------------

The rule is that every clock net above the leaf buffers runs on Metal4 and Metal5 at the double-width rule,
except where it goes into a pin. The check took a routed piece as a way into a pin when each of its ends lay
within ``PIN_REACH`` (5 um) of some pin of the net, and pieces taken so were exempt from both the layer and the
width test. A piece that joins two pins of the net passed at any length, so a trunk net routed on Metal2, or on
Metal4 at single width, from one pin straight to another gave no violation.

A piece now counts as a way into a pin only when both its ends lie within reach of the same pin, or when both
ends lie at pins and the piece is at most twice the reach (10 um) long. The via and patch tests did not change.

The new fault case ``tests/cases/clock_trunk_pin_to_pin.tcl`` adds a straight piece to the wire of the trunk
net whose two pins lie farthest apart in one row, from the middle of one pin to the other. On this layout
that is ``clock_trunk_band_net``, from the band buffer to the east formatter tap, 974.88 um from (531.17,
99.97) um. ``make clock-route-check-fault`` now runs it twice (targets ``clock-route-pin-fault-Metal2`` and
``clock-route-pin-fault-Metal4``), besides its two faults on the longest trunk segment.

.. list-table::
   :header-rows: 1

   * - fault
     - check of ``fddddb0``
     - mended check
   * - pin to pin on Metal2
     - PASS, 0 pieces (the fault target fails)
     - FAIL, 974.88 um off the trunk layers
   * - pin to pin on Metal4 at the default width
     - PASS, 0 pieces (the fault target fails)
     - FAIL, 974.88 um at single width
   * - longest segment made Metal3
     - not run
     - FAIL, ``clknet_leaf_60_clock_tap_compare_net`` 361.44 um off the trunk layers
   * - longest segment made single width
     - not run
     - FAIL, the same segment, 361.44 um at single width

Each FAIL above ended with ``EXPECTED FAIL clock_route_check``. The check of ``fddddb0`` was run on the two new
fault databases through ``scripts/expect_fail.sh``, which ended with exit code 1 on both.

On the release layout the mended check passes with the same figures as before, so the tightening finds no
piece there:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock nets above the leaves
     - 1,365 (1,211 leaf nets)
   * - trunk wire on Metal2 / Metal3
     - 225.9 um / 127.5 um
   * - trunk wire on Metal4 / Metal5
     - 24,783.7 um / 44,924.2 um
   * - trunk nets without the rule
     - 0
   * - pieces off the rule
     - 0

A copy of the check that printed every piece off Metal4 and Metal5 or below double width, run once and not
committed, listed 935 pieces on Metal2, 676 on Metal3, 2,519 on Metal4 and 4 on Metal5. The longest are 1.06 um
(Metal2), 1.29 um (Metal3) and 2.94 um (Metal4 at the default width, at the ``reg_clk`` port), and every one
has both ends within reach of the same pin, except one 0.06 um jog on Metal5, which is shorter than the wire
width and is not counted.

Clock tree report on reg_clk
----------------------------

``make checks`` ran the clock tree report only on ``vec_clk``. ``make clock-tree-report`` now runs
``clock-tree-report-vec_clk`` and ``clock-tree-report-reg_clk``, both against 2.7 ns of insertion delay and
0.6 ns of skew at the slow corner with the derates. ``make clock-tree-report-fault`` runs its two cases for each
clock, and the logs carry the clock's name.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion delay min
     - insertion delay max
     - skew
     - result
   * - ``vec_clk``
     - 6,271 flop and 11 SRAM clock pins
     - 1.562 ns
     - 2.055 ns
     - 0.494 ns
     - PASS
   * - ``reg_clk``
     - 92 flop clock pins
     - 0.826 ns
     - 0.923 ns
     - 0.097 ns
     - PASS

.. list-table::
   :header-rows: 1

   * - fault
     - ``vec_clk``
     - ``reg_clk``
   * - limits of 0.5 ns and 0.05 ns
     - FAIL, 2.055 ns exceeds 0.500 ns
     - FAIL, 0.923 ns exceeds 0.500 ns
   * - placed block, no tree
     - FAIL, 1,418 sinks on the port net
     - FAIL, 17 sinks on the port net

All four ended with ``EXPECTED FAIL clock_tree_report``.

Not run
-------

Only the changed targets, ``clock-tree-report``, ``clock-route-check``, their fault targets and
``layout-sum`` were run. The rest of ``make checks`` and ``make check-faults`` and the sign-off were not run
for this record. The layout scripts did not change.
