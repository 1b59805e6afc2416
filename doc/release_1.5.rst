batiste-fmt release 1.5
=======================

batiste-fmt is the match-loop vector formatter of the 8-channel tester pin-electronics ASIC, one flat hardened block on IHP SG13G2 with eight SRAM macros. It runs ``vec_clk`` at 117.6 MHz and ``reg_clk`` at 40 MHz with long-life margins, in a die of 2012.64 x 1258.74 um.

Release 1.5 is commit ``2aba6eb``, tagged ``v1.5``. It makes the register bridge serve each register access once when resets meet it. With a request held across two ``vec_rst_n`` pulses less than about 120 ns apart, the bridge of releases 1.4 and 1.4.1 could strobe the register file for it a second time after ``reg_ack``, so that a write of FLAGS, CTRL or FLUSH took effect again after the host had seen it done. Release 1.4.1's own check ``make bridge-double-reset`` found it (run 134), and that release passed the sign-off command with the check failing. The fix is the second metal-only change through the spare cells, on the routed block of release 1.4 (commit ``778d0c3``, tag ``v1.4``), which rewires Metal1 to Metal5 and their vias and adds, removes, moves or resizes no cell. Releases 1.4 and 1.4.1 stay buildable from their tags, and ``make signoff`` builds release 1.4's routed block again, from release 1.3's commit and the FAIL_MASK change, and checks it against that release's DEF checksum before it makes the change.

What changed since 1.4.1
------------------------

- Function. The interface specification, section Resets meeting a request, gives what happens when a reset meets a request: a request that the host holds through any number of ``vec_rst_n`` and ``reg_rst_n`` pulses, at any spacing, gets ``reg_ack`` once both resets are released, with a write strobed at most once counted from the last ``vec_rst_n`` pulse and never after ``reg_ack``; an answered request that the host still holds is not served again; a dropped request is finished without ``reg_ack``; and the host learns the outcome by holding ``reg_req`` until ``reg_ack``. It also states what no synchronous bridge can avoid, an acknowledge already on its way when ``vec_rst_n`` asserts, and the clock periods that the rules need. A reviewer who had only the specification and the change worked the cases through them and raised four findings, two of them high, which changed the RTL, and one fixed in the specification (design review, section Review of the bridge change).
- RTL. In ``fmt_reg_bridge`` and ``fmt_reset_cross``, which only the bridge uses: each half waits until the other has cleared for the last reset pulse; a new two-stage synchronizer brings ``reg_req`` into ``vec_clk``, where ``served_pending`` remembers a write strobed for the request that the host still holds and ``strobe_skipped`` answers it again without a strobe; an answered request stays done through a clear while the host holds it; and the register half takes and answers a request only while ``reg_req`` is high, finishing a dropped one in the new state ``PORT_DROP``. Nothing else of the design changed.
- Layout. A new stage, ``20_bridge_eco``, runs the change procedure of release 1.4 with the change file ``flow/eco/bridge_once.eco`` on release 1.4's block. It takes 30 spares by query, the nearest free spare of each kind: 4 registers, 4 muxes, 9 NAND2, 7 NOR2, 4 inverters, an O21AI and an A21OI from five full groups around the bridge, and moves four spare registers' reset pins onto the bridge's own reset net (plan, section Change (b) as built; run 137). The synchronizer's two flops are the nearest free pair, 100.7 um apart, with 86.0 um of wire between them.
- Constraints. ``reg_req`` keeps a bound of 18.5 ns into ``vec_clk``, the host's 10 ns and one period, and the new crossing is declared with its scheme.
- Testbench and checks. ``make bridge-double-reset`` sweeps the bridge alone across resets in eleven sweeps, 1,981,448 cases, in ``make checks`` and CI; ``make bridge-double-reset-fault`` sees it fail on the bridge of release 1.4. The part ``test=double_reset_flush`` at the end of ``test=cross_reset`` holds a FLUSH across two close ``vec_rst_n`` pulses on the whole block and fails on release 1.4's bridge. Every change to ``tb/`` is an addition (verification notes, section Register bridge across resets; run 136).
- Mutant proofs. The jobs of the bridge follow the fixed bridge, and the bus rule that five proofs assume is now proved with the clocks modelled by ratio (verification notes, section Surviving mutants; run 136).
- Frozen. The sign-off's ``frozen`` check starts from release 1.4's routed block, built again in the same run, and keeps the base layers (every cell and filler in its place), the logic, ports, pins, pin order and outline, and every shape on TopVia1 to TopMetal2. Its ``logic`` item lists the four spare registers and the 118 bridge registers whose inputs the change joins under ``except`` by name, with the reason.

What is signed off
------------------

``make signoff`` on a clean checkout of ``2aba6eb``, with an empty home folder, gave SIGNOFF PASS, all 31 checks in the modes ``func`` and ``shift`` at the slow, typical and fast corners, ``lock``, ``frozen``, ``goals`` and ``record`` among them, and every own check of the project passed, ``make bridge-double-reset`` and release 1.4's checksum among them (run 138). ``frozen`` found no cell added, removed, resized or moved and 65 nets rerouted. The hand-off views at three corners read back within 0.1 ps of the sign-off's slacks, and the models lie within 4.9 ps of flat timing (run 139). The kit's extra DRC rules found no marker on the same layout (run 140). ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - run 135 (release 1.4.1)
     - run 138 (release 1.5)
   * - cells placed besides the spares, fillers aside
     - 27,088
     - 27,088
   * - spare cells left / in use / their own tie cells
     - 1,104 / 63 / 318
     - 1,074 / 93 / 318
   * - farthest register from a full group of the spares left
     - 279.5 um
     - 300.6 um, in the bridge (reported, no limit)
   * - power of the sustained workload, typical / in the clock
     - 41.0 / 10.5 mW
     - 41.1 / 10.5 mW
   * - setup slack at slow, with the long-life derates
     - +0.247 ns, on the read-back of FAIL_MASK
     - +0.247 ns, the same path
   * - hold slack at slow / typical / fast
     - +0.177 / +0.094 / +0.044 ns
     - +0.177 / +0.094 / +0.044 ns
   * - paths through the bridge change: worst setup at slow / hold at slow, typical, fast
     -
     - +4.447 / +0.574, +0.339, +0.197 ns
   * - slowest transition on a net of the bridge change, slow
     -
     - 0.589 ns (limit 1.0 ns)
   * - insertion delay and skew (own check, slow)
     - 1.567 to 1.938 ns, 0.371 ns
     - the same
   * - reset recovery at slow / removal at fast
     - +5.040 / +0.362 ns
     - +5.040 / +0.363 ns
   * - nets ahead of reset pins flagged for coupling
     - 1, listed
     - 1, listed (the same net)
   * - worst current density, grid / trees, of the limit
     - 30.9% / 10.0%
     - 30.9% / 10.0%
   * - static IR drop
     - 0.05%
     - 0.05%
   * - layers changed against the start, and wire added
     - Metal1 to Metal5 and Via1 to Via4, 13.7 mm (against release 1.3)
     - Metal1 to Metal5 and Via1 to Via4, 5.3 mm (against release 1.4)
   * - kit's main DRC rules, LVS, antenna
     - clean
     - clean
   * - line and branch coverage
     - 99.086% / 99.095%
     - 99.103% / 99.115%
   * - mutants caught in the sign-off's draw, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - bridge check
     - fails: strobed again after ``reg_ack`` in 20,375 of 614,400 cases (run 134)
     - passes: 0 faults in 1,981,448 cases
   * - testbench runs on the RTL
     - 9.3 s
     - 7.6 s

Every target of the release is met: SIGNOFF PASS with ``frozen`` keeping the base layers of release 1.4, and so of release 1.3, setup at least +0.100 ns and hold at least +0.035 ns at every corner, at most 43.0 mW, insertion, skew, transitions, the trunk rule, IR drop, current density within 80% of the LEF's limits, no unlisted coupling flag, the kit's main DRC rules, LVS and antenna clean, the bridge check and the block-level part passing on the fixed RTL and failing on release 1.4's, every test of release 1.4.1 still passing, the sign-off draw above both bars, coverage at 99.1%, and 5 cycles and 1.000 vector per cycle.

What the chip sees
------------------

The integration notes, section Changes in release 1.5, give the changes against the hand-off views of release 1.4: the bridge's behaviour when resets meet an access, ``reg_req``'s new setup of up to 2.72 ns to ``reg_clk`` and its arcs into the ``vec_clk`` synchronizer, the nine mask layers, and the spares left with their places (``doc/spare_cells.txt``).

Not run, or open
----------------

- The six further draws of the mutant check were not drawn again on this RTL (run 133 drew them on release 1.4.1's).
- The bus rule is proved only with the clocks modelled by ratio; at the real periods the proof gives no answer. The register file's answer within five ``vec_clk`` cycles is assumed.
- The bridge check and the proofs run on the bridge alone; the whole block ran across two close ``vec_rst_n`` pulses only in the ten cases of ``test=double_reset_flush``.
- An acknowledge already on its way when ``vec_rst_n`` asserts still reaches the port (design review, finding F3), as the specification now says.
- The project's own equivalence run was not run on the netlist of the change; the sign-off's ``equiv`` and ``rtl`` prove it.
- The points of release 1.4 stand: no metal fill and no density rules, coupling by the router's estimate, current density without data nets, static drop of the block's grid alone, the unscanned registers of both changes, and the spares' reach, now 300.6 um.
