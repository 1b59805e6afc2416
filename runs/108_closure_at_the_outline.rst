Closure at the frozen outline
=============================

This record covers the layouts that led from run 106 to commit ``cf0d61d`` (the same layout as
``ebed2fe``, whose changes only move an option into the tool include). Each was ``make gds`` in a
working tree, about two minutes from synthesis to GDS, judged with ``make cell-report``, the own clock
checks and the sign-off ECO's timing report. Run 109 is the sign-off of the result.

Outline
-------

The die of run 106 was 2012.64 x 1281.42 um, 1.571:1, around the 1.6:1 core. The core stays as frozen,
and the north and south margins are now four rows (15.12 um) instead of seven, which gives a die of
2012.64 x 1258.74 um, 1.5989:1. The floorplan check holds the new die and fails on the old one::

   FAIL die 2012.64 x 1281.42 um is the frozen 2012.64 x 1258.74 um
   FAIL die aspect 1.5706 is 1.6 within 0.1%
   PASS die area 2579037 um2 is at most 2579040 um2
   PASS die margins 24.96 26.46 24.96 26.46 um are whole sites and rows

Hold cells
----------

Run 106 carried 534 SRAM input delay cells and 1,559 other hold buffers. Following each hold cell to the
pin it serves gave 673 at output ports, 562 at scan links, 207 at SRAM inputs and 117 on register paths.

The chains were first ordered by the clock tree: a new stage after the tree stitches them again with
the flops of each leaf driver together, which cuts the links between leaf groups from 5,047 to 1,042.
That did not explain the count, though. After the tree, with estimated wires, only 5 or 6 scan links
missed the hold margin of 0.02 ns, and the edge code outputs met hold by 0.017 ns or more. The repair
log of the layout without the new stitching named the cause::

   [INFO RSZ-0046] Found 48 endpoints with hold violations.
       final |     168 |     742 |            0 |    +0.4% |   0.025 |   0.000 | u_fill.held_data\[33\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 742 hold buffers.

The router's hold repair also pads the ends that meet the margin narrowly, in all three stages that
repair hold. One edge code output had three buffers and 0.147 ns of hold slack, where it had 0.033 ns
without them. With the repair held to the ends that miss the margin, the other hold cells fell as
below. The new stitching then took the scan links from 24 hold cells to 4.

.. list-table::
   :header-rows: 1

   * - hold cells by the pin they serve
     - run 106
     - new tree, stitching by location, every end padded
     - new tree, stitching by location, missed ends only
     - ``cf0d61d``: stitching by tree, missed ends only
   * - output ports
     - 673
     - 790
     - 100
     - 111
   * - scan links
     - 562
     - 605
     - 24
     - 4
   * - SRAM inputs
     - 207
     - 213
     - 41
     - 28
   * - register paths
     - 117
     - 120
     - 25
     - 24
   * - other hold cells in all
     - 1,559
     - 1,728
     - 190
     - 167
   * - SRAM input delay cells
     - 534
     - 490
     - 486
     - 484

The sign-off slack run on the layout of ``cf0d61d`` (``--only slack,electrical``) passed all 58 items.
Hold in ``func`` is +0.169, +0.081 and +0.035 ns at slow, typical and fast, and setup +0.436 ns at
slow. The chains hold 879 or 880 flops (0 to 6) and 92 (7), as before, and the scan shift simulation
passes through all eight.

Clock gates across SRAMs
------------------------

The sign-off ECO of run 106 split two gate copies named in a flow setting. On the rebuilt layout of run
106 neither drove a pin across an SRAM any more, and the ECO left both as they were. The clock tree
stage now groups the registers of each gate by band and by column between the SRAMs, and a query of every
gate stops the clock stage and the sign-off ECO on any gate that drives a pin on the far side of an SRAM.
On the first layout the query stopped the clock stage::

   Error: route_stage.tcl, 5 1 clock gates drive pins across an SRAM, first u_regs.u_window_gate.u_cell
   at 722.4 168.1 um drives clkbuf_leaf_0_clock_gate_buffer_u_regs_u_window_gate_u_cell_net/A at 113.8 262.9 um

The gate's eight registers lay in one band above timing-set SRAM T0 but spread over 850 um, and their
middle lay in T0's halo, from where legalization moved the gate below T0. A gate that leaves the region
of its registers now goes to the register nearest the middle (two gates on this layout).
``make clock-gate-fault`` moves a compare register below the replay SRAM and its gate above it, and the
query lists it::

   FAIL clock_gates: 1 clock gates drive pins across an SRAM, first clock_gate_copy_u_compare_g_entry__0___u_gate_u_cell_1
   at 1526.0 843.7 um drives u_compare.g_entry\[0\].stored\[17\]$_DFF_PN0_/CLK at 1529.8 684.7 um
   EXPECTED FAIL clock_gates

Tree buffers
------------

Run 105 made every buffer above the leaves a buf_16. Built again without that, the roots of the west
formatter tap's tree and of the ``reg_clk`` tree were buf_4, which the tree builder picks from the
libraries when no root cell is given. The tap trees and the ``reg_clk`` root now get a buf_16 root, and
every other buffer above the leaves is the smallest buffer whose input capacitance is at least a quarter
of its load, wire included. Giving every tree a root cell instead added a root buffer under each of the
760 gates, about 1,000 buffers, so the root is given to the tap trees alone.

.. list-table::
   :header-rows: 1

   * - clock stage of the layout of run 106, estimated wires
     - insertion (ns)
     - spread (ns)
   * - every buffer above the leaves a buf_16 (run 106)
     - 1.791 to 2.063
     - 0.272
   * - the tree builder's own sizes and roots
     - 2.345 to 2.657
     - 0.312
   * - buf_16 roots on the tap trees, the tree builder's sizes below
     - 2.272 to 2.484
     - 0.212

On the final layout the buffers above the leaves are 178 buf_16, 58 buf_8 and 16 buf_4. The own check
gives insertion 1.942 to 2.335 ns and skew 0.394 ns at slow with the derate, against 1.873 to 2.197 ns
and 0.324 ns in run 106, and the clock power of the workload is 16.5 mW against 17.0 mW.

Trunk wires
-----------

The new tree put more gate copies, drivers and buffers side by side in the compare rows, and the router
left a few trunk wires off Metal4 and Metal5 or at single width there: 3 pieces on one layout, 1 and 4
on others (``clknet_3_2__f_clock_tap_decision_net`` dropped to Metal3 for 3.84 um at 911, 937 um among
five gate copies). Rerouting those nets alone gave the same wires. With one free site on each side of
every clock cell the clock routing check finds no piece off the rule, with and without the new
stitching.

Placement buffers
-----------------

The timing-driven placement adds 5,945 buffers. With its netlist changes turned off
(``-keep_resize_below_overflow 0``) it added 1,654, but the repairs after it added 3,770 more, and the
block ended at 29,753 cells against 29,747, with 8 trunk pieces off the rule. The buffers serve the
1.0 ns transition limit and the load and fanout limits, so the setting was left as it was.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 106
     - ``cf0d61d``
   * - die
     - 2012.64 x 1281.42 um
     - 2012.64 x 1258.74 um
   * - cells placed, fillers not counted
     - 31,254
     - 29,747
   * - utilization, cells but fillers and SRAMs over the core
     - 58.6%
     - 58.3%
   * - other hold cells / SRAM input delay cells
     - 1,559 / 534
     - 167 / 484
   * - clock gate copies, gates named in a setting
     - 752, 2
     - 760, 0
   * - insertion, skew (own check, slow, derated)
     - 1.873 to 2.197 ns, 0.324 ns
     - 1.942 to 2.335 ns, 0.394 ns
   * - clock power / power of the workload
     - 17.0 / 47.1 mW
     - 16.5 / 46.4 mW
   * - sign-off setup at slow / hold at fast
     - +0.400 / +0.067 ns
     - +0.436 / +0.035 ns
