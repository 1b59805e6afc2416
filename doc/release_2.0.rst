batiste-fmt release 2.0
=======================

batiste-fmt is the match-loop vector formatter of the 8-channel tester pin-electronics ASIC, one flat hardened block on IHP SG13G2 with eight SRAM macros. Release 2.0 runs ``vec_clk`` at 125 MHz (8.0 ns) and ``reg_clk`` at 40 MHz with long-life margins, in the die of 2012.64 x 1258.74 um of every release before it.

Release 2.0 is commit ``95db349``, the 125 MHz grade of the block. It keeps the outline, pins, pin order, port budgets in nanoseconds and the cycle behaviour at every port of release 1.5 (commit ``2aba6eb``), so that the chip's floorplan and its timing generators take it in place of release 1.5. It is a full layout of the RTL of release 1.5, with no RTL change, so the FAIL_MASK registers of release 1.4 and the bridge fix of release 1.5, which those releases made from spare cells, are now synthesized, placed and scanned with the rest, and the spare cells are placed again. Release 1.5 stays buildable from its commit.

What changed since 1.5
----------------------

- Clock. The functional SDC takes the vector clock's period from one variable, 8.0 ns unless ``VEC_PERIOD`` says otherwise, and the bounds between the clocks, of the resets and of ``reg_req`` follow it. ``design.json`` gives ``vec_clk`` 8.0 ns, and ``signoff/batiste_fmt.toml`` a goal ``period_vec_clk_ns`` of at most 8.0.
- Gap and plan. Run 141 measured the RTL of release 1.5 at 8.0 ns through the clock tree by path class: the decision loop was the worst at -0.044 ns, behind a 0.685 ns SRAM hold delay cell, and the two-port SRAMs' read data had +0.073 ns. The plan's section The 125 MHz grade gives each class's budget at 8.0 ns and its measure, the power and size estimates and the register bridge at 8.0 ns. A reviewer who had only the specification and that section raised four findings (design review, section Review of the 125 MHz grade). The high one, that the plan scanned FAIL_MASK while the specification kept it out of the chains, changed the interface specification, as did the round trip in time and the four places that named 8.5 ns.
- RTL. None: with the flow's measures no path class needed one.
- Clock tree and repair. SRAM hold delay cells go to the SRAM pin where it has more setup slack than the first load behind the register, which keeps them off the decision loop, and each two-port SRAM's clock pins take a leaf beside the branch buffer of their read registers, one stage ahead of them (run 143). Each clock root keeps the site in front of its port.
- Floorplan and pins. Every pin is placed from a list written from release 1.3's routed block, and T0 stands 30 um off the core's west edge, so that the ``reg_clk`` tree passes its west end over rows (run 144). The other macros keep their places.
- Spares. The spare cells are placed again, FIRM from their stage on, and every register lies within 150 um of a full group (141.5 um at worst).
- Hold ECO. The hold ECO repairs the limits on its new nets with the start cells held, and hold once more.
- Scan. FAIL_MASK and every register of the bridge are in the chains, which are stitched afresh (881 or 882 flops in chains 0 to 6, 92 in chain 7). ``vec_rst_n`` clears FAIL_MASK after scan test.
- Frozen. The sign-off's ``frozen`` check starts from release 1.3's routed block, built again in the same run, and keeps ``ports``, ``pins``, ``pin_order`` and ``outline``, which the metal-only releases 1.4 and 1.5 kept too, as their own frozen checks showed. Release 1.3's block is built in about five minutes, where release 1.5's would need both metal-only changes on it as well.
- Flow. The metal-only change stages of releases 1.4 and 1.5 and their change files leave the flow; the final stage is the hold ECO.
- Verification. The testbench is locked and unchanged. Every bench run works at 8.0 ns but ``test=cross_reset``, which runs at 8.5 ns because its bridge part waits for a phase between the clocks that an 8.0 ns ``vec_clk`` against 25 ns may never give (verification notes, section The 125 MHz grade). The bridge check and the bus-rule proof by ratio run at both periods (run 142).

What is signed off
------------------

``make signoff`` on a clean checkout of ``95db349``, with an empty home folder, gave SIGNOFF PASS, all 31 checks, in the modes ``func`` and ``shift`` at the slow, typical and fast corners, ``lock``, ``frozen``, ``goals`` and ``record`` among its checks, and every own check of the project passed (run 148). The hand-off views at three corners read back within 0.1 ps of the sign-off's slacks, and the models lie within 3.9 ps of flat timing (run 146). The kit's extra DRC rules found no marker on the same layout (run 147). The same layout timed with the vector clock at 8.5 ns has +0.742 ns of setup at slow, so it also serves the 117.6 MHz grade. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - run 138 (release 1.5, 8.5 ns)
     - run 148 (release 2.0, 8.0 ns)
   * - cells placed besides the spares, fillers aside
     - 27,088
     - 27,569
   * - of them: synthesis logic / scan flops / clock tree and gate copies / control trees
     - 10,500 / 6,249 / 2,083 / 2,180
     - 10,673 / 6,261 / 2,473 / 2,206
   * - of them: placement buffers / repair / SRAM hold cells / other hold cells
     - 3,743 / 872 / 466 / 244
     - 3,716 / 750 / 632 / 99
   * - spare cells / in use / their own tie cells
     - 1,167 / 93 / 318
     - 1,090 / 0 / 297
   * - farthest register from a full group of spares
     - 300.6 um
     - 141.5 um
   * - power of the sustained workload, typical / in the clock tree cells and gates / in the SRAMs
     - 41.1 / 10.5 / 13.6 mW
     - 44.1 / 12.4 / 14.2 mW
   * - setup slack at slow, with the long-life derates
     - +0.247 ns at 8.5 ns, on the read-back of FAIL_MASK
     - +0.242 ns at 8.0 ns, on the prefetch SRAM's read data
   * - hold slack at slow / typical / fast
     - +0.177 / +0.094 / +0.044 ns
     - +0.190 / +0.103 / +0.045 ns
   * - insertion delay and skew (own check, slow)
     - 1.567 to 1.938 ns, 0.371 ns
     - 1.562 to 2.055 ns, 0.494 ns
   * - reset recovery at slow / removal at fast
     - +5.040 / +0.363 ns
     - +4.585 / +0.272 ns
   * - nets ahead of reset pins flagged for coupling
     - 1, listed
     - 1, listed (the same net)
   * - worst current density, grid / trees, of the limit
     - 30.9% / 10.0%
     - 30.8% / 9.7%
   * - static IR drop
     - 0.05%
     - 0.04%
   * - kit's main DRC rules, LVS, antenna
     - clean
     - clean
   * - line and branch coverage
     - 99.103% / 99.115%
     - 99.103% / 99.115%
   * - mutants caught in the sign-off's draw, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

Run 148 gives the five worst setup and hold paths at each corner. The README lists what was not run and what stays short of the plan.
