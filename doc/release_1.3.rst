batiste-fmt release 1.3
=======================

batiste-fmt is the match-loop vector formatter of the 8-channel tester pin-electronics ASIC, one flat hardened block on IHP SG13G2 with eight SRAM macros. It runs ``vec_clk`` at 117.6 MHz and ``reg_clk`` at 40 MHz with long-life margins, in a die of 2012.64 x 1258.74 um.

Release 1.3 is commit ``4d21afe``, tagged ``v1.3``. It makes the block ready for metal-only ECOs at the long-life grade. It is a new layout of the floorplan of release 1.2 (commit ``2121572``, tag ``v1.2``) with the same outline, pins, pin order, RTL, netlist function and scan chains, and it adds spare cells, a fix for coupling on the reset trees and a measure of electromigration. Release 1.2 stays buildable from its tag, and ``make signoff`` builds its routed block again as the start of the frozen check.

What changed since 1.2
----------------------

- ECO plan. The plan's section Metal-only ECOs and spare cells sizes the spares from three changes: a new 8-bit ``vec_clk`` register at 0x008 with its decode, read-back and a gating term per channel in the compare unit's fail path, a new term in a sequencer next-state condition, and a changed reset value or a new sticky flag bit in FLAGS. It says how a spare register is clocked, reset and kept out of the chains, and what an ECO register costs in scan coverage. A reviewer who had only that section and the interface specification raised ten cases, and the plan and the stage were fixed for each (design review, section Review of the metal-only ECO plan).
- Spare cells. A new stage, ``9_1_spare_cells``, places 104 groups, 1,167 cells, into the detailed placement with every cell of the design locked, so the design keeps the placement and placed timing of release 1.2 (+0.498 ns). 101 are full groups (one register, one 2:1 mux, two NAND2, two NOR2, one inverter, one A21OI, one O21AI, one XOR2 and one buf_2), placed on a lattice and in the freest room near each lattice point, and added where legalization left a register beyond 142 um, so that every register lies within 150 um of every cell of a full group. Two register groups stand at the read-back and flag registers and a gating group at the compare unit's fail mask. Spare registers hang on ungated ``vec_clk`` leaves and on the engine reset tree, are in no chain, and have their other inputs tied through 318 tie cells of their own. Every spare is kept from repair, resizing and removal. ``make spare-report`` gives the spares by kind and region, their area and each unit's register farthest from a full group, and ``doc/spare_cells.txt`` lists every spare cell with its place (run 122).
- Clock balancing. The SRAM clock pins under the taps no longer set the balancing target, because one of them read 0.55 ns late on the first global route and took the skew to 0.66 ns, and the balancing window is 0.2 ns, which the SRAM pins' own lead makes free of skew. The tree has 37 balancing stages, against 64 in release 1.2 (run 122).
- Coupling on the reset trees. The router's crosstalk estimate flagged 29 nets ahead of reset pins on the release 1.2 block, 19 of them routed round an SRAM. The control tree stage now cuts its groups at the SRAMs first, sizes the reset and ``scan_mode`` drivers to hold their wire, and repeats ``scan_mode`` every 600 um. One net is flagged on the final layout, the top net of the ``vec_clk`` reset tree at 0.67, which is listed with its reason. ``make coupling-check`` counts the flagged nets and fails on any that is not listed (run 121).
- Electromigration. ``make em-report`` sets every grid shape and every clock and control tree wire and via against 80% of the technology LEF's average current limits, at the fast corner. The worst figures are 31.0% on the grid and 10.0% on the trees (runs 123 and 126).
- Frozen. The sign-off's ``frozen`` check starts from the routed block of release 1.2 and keeps logic, ports, pins, pin order and outline. Its ``logic`` item sees the 109 spare registers, which are listed under ``except`` by name with their reason, and nothing else. The chains keep the order of release 1.2, which is that of release 1.1.

What is signed off
------------------

``make signoff`` on a clean checkout of the release commit, with an empty home folder, rebuilt synthesis, every layout stage to the GDS and the routed block of release 1.2, and gave SIGNOFF PASS, all 31 checks in the modes ``func`` and ``shift`` at the slow, typical and fast corners, ``lock``, ``frozen`` and the goals among them, and every own check of the project passed (run 126). The hand-off views at three corners read back within 0.1 ps of the sign-off's slacks, and the models lie within 4.9 ps of flat timing (run 127). A first release candidate, balanced within 0.15 ns, had passed the same way (runs 124 and 125).

.. list-table::
   :header-rows: 1

   * - figure
     - run 118 (release 1.2)
     - run 126 (release 1.3)
   * - cells placed besides the spares, fillers aside
     - 27,111
     - 27,088 (27,406 with the spares' tie cells)
   * - spare cells, and tie cells serving spares alone
     -
     - 1,167 and 318, 2.96% of the placed standard-cell area
   * - power of the sustained workload, typical
     - 40.4 mW
     - 41.0 mW
   * - of it in the clock tree cells and gates
     - 10.5 mW
     - 10.5 mW
   * - setup slack at slow, with the long-life derates
     - +0.280 ns
     - +0.272 ns
   * - hold slack at slow / typical / fast
     - +0.169 / +0.088 / +0.044 ns
     - +0.177 / +0.095 / +0.044 ns
   * - insertion delay and skew (own check, slow)
     - 1.614 to 2.093 ns, 0.479 ns
     - 1.567 to 1.938 ns, 0.371 ns
   * - reset recovery at slow / removal at fast
     - +4.137 / +0.368 ns
     - +5.041 / +0.362 ns
   * - nets ahead of reset pins flagged for coupling
     - 29
     - 1, listed
   * - worst current density, grid / trees, of the limit
     - 31.1% / 8.7% (report written later)
     - 31.0% / 10.0%
   * - static IR drop
     - 0.04%
     - 0.05%
   * - placed setup slack at slow, before the clock tree
     - +0.498 ns
     - +0.498 ns
   * - global route: edges over capacity, use of Metal2 to Metal5
     - 11, 21.69%
     - 2, 21.27%
   * - utilization (placed cells but fillers, and SRAMs, over the core)
     - 57.0%
     - 57.9%, spares included

Every target of the release is met: at most 27,500 placed cells besides the spares, also with the spares' own tie cells counted, at most 43.0 mW, setup at least +0.100 ns and hold at least +0.035 ns at every corner, spare area at most 4%, and every register within 150 um of a full group. ``signoff/pending`` is empty.

Not run, or open
----------------

- The kit's extra DRC rules are outside the sign-off run at this size, and were not run on this layout. The density rules were not run, because the block carries no metal fill.
- Coupling is judged by the router's estimate alone, which ignores the neighbours and the spacing, and only on nets ahead of set and reset pins and into macros. No sign-off check covers it.
- The current density report leaves out data nets, the chip's feed on TopVia2 and TopMetal2, and the inside of cells and SRAMs, and it shares each tree net's extracted capacitance along the net by length.
- An ECO register is not scanned unless the ECO stitches it in (plan, section Metal-only ECOs and spare cells). Spares serve ``vec_clk`` logic only.
- The static drop covers the block's own grid from its TopMetal1 pins.
- The four mutant survivors, the equivalence checker's lack of an answer on the final netlist, the reset ports without a requirement in the timing models and the checksums of the GDS and SPEF, which change with their dates, are as in release 1.2.
