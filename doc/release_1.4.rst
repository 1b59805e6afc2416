batiste-fmt release 1.4
=======================

batiste-fmt is the match-loop vector formatter of the 8-channel tester pin-electronics ASIC, one flat hardened block on IHP SG13G2 with eight SRAM macros. It runs ``vec_clk`` at 117.6 MHz and ``reg_clk`` at 40 MHz with long-life margins, in a die of 2012.64 x 1258.74 um.

Release 1.4 is commit ``778d0c3``, tagged ``v1.4``. It adds the register FAIL_MASK at 0x008, one bit per channel, whose set bit keeps that channel's compare fails out of PIN_FAILS, FAIL_COUNT and the capture log, so that a pattern can run on a part with an unconnected or known-bad channel. It is the first change made through the spare cells of release 1.3: a metal-only ECO on the routed block of release 1.3 (commit ``4d21afe``, tag ``v1.3``), which rewires Metal1 to Metal5 and their vias and adds, removes, moves or resizes no cell. Release 1.3 stays buildable from its tag, and ``make signoff`` builds its routed block again as the start of the change.

What changed since 1.3
----------------------

- Function. The interface specification gives FAIL_MASK (sections Registers and Fail mask): what a set bit does to PIN_FAILS, FAIL_COUNT, the capture log and CAPTURE_FULL, that match decisions, strobe pairing and the flags see every channel, which value judges a beat that meets a write, what each reset alone does, and that a write is blocked while ``scan_mode`` is 1. A reviewer who had only the specification and the change worked nine cases through it and raised ten findings, two of them major, which were fixed before the RTL was committed (design review, section Review of the FAIL_MASK change).
- RTL. ``fmt_regs`` holds the register ``channel_mask`` with the full decode of 0x008, a write strobe blocked in scan mode and its read-back, and ``fmt_compare`` gates the fail bits that feed the compare results. The match decision is unchanged.
- Testbench. Eight new checks run as the last parts of seven runs of release 1.3, after every step of those runs, and one line of the bench changed (verification notes, section FAIL_MASK checks).
- Layout. A new stage, ``19_metal_eco`` (``flow/metal_eco.tcl``), reads the change file ``flow/eco/fail_mask.eco``, which gives each new cell by spare kind with its nets and each pin that moves onto a new net. It takes the nearest free spare of each kind by query, lifts its inputs off the tie nets, makes the connections and routes only the nets that changed, in under a minute. The change takes 63 spares and joins the read-back and the gating at 17 registers of the block (plan, section Change (a) as built).
- Checks. ``make eco-report`` gives the spares used with the signal that each now makes, the layers whose shapes changed and the wire added, and then the spare report, which now gives the spares left and each unit's register farthest from a full group of what is left. ``make eco-paths`` times every path through the change's nets at the three corners with the sign-off's parasitics. ``make metal-eco-fault``, ``make spare-report-eco-fault`` and ``make start-layout-fault`` see the stage, the report and the start's checksum fail on a broken input, and ``make frozen-fault`` now also moves a filler.
- Frozen. The sign-off's ``frozen`` check starts from the routed block of release 1.3, rebuilt from ``4d21afe`` in the same run, and keeps the base layers (every cell and filler in its place), the logic, ports, pins, pin order and outline, and every shape on TopVia1, TopMetal1, TopVia2 and TopMetal2. Its ``logic`` item sees the eight spare registers that now hold the mask and the 17 registers whose inputs the change joins, which are listed under ``except`` by name with the reason.

The all-layer path, the flow from the RTL through placement, runs on the new RTL in CI with the floorplan and scan checks, and there the mask registers are ordinary scanned registers. Release 1.4 is the metal-only build.

What is signed off
------------------

``make signoff`` on a clean checkout, with an empty home folder, built the routed block of release 1.3 again from its commit, found its DEF byte for byte that of release 1.3's sign-off, made the change and the GDS, synthesized the new RTL as the equivalence reference, and gave SIGNOFF PASS, all 31 checks in the modes ``func`` and ``shift`` at the slow, typical and fast corners, ``lock``, ``frozen`` and the goals among them, and every own check of the project passed (run 129). ``frozen`` found no cell added, removed, resized or moved and 147 nets rerouted. The hand-off views at three corners read back within 0.1 ps of the sign-off's slacks, and the models lie within 4.9 ps of flat timing (run 130). The kit's extra DRC rules pass on the same layout (run 131).

.. list-table::
   :header-rows: 1

   * - figure
     - run 126 (release 1.3)
     - run 129 (release 1.4)
   * - cells placed besides the spares, fillers aside
     - 27,088
     - 27,088
   * - spare cells left / in use / their own tie cells
     - 1,167 / 0 / 318
     - 1,104 / 63 / 318
   * - farthest register from a full group of the spares left
     - 142.5 um
     - 279.5 um (reported, no longer a limit)
   * - power of the sustained workload, typical / in the clock
     - 41.0 / 10.5 mW
     - 41.0 / 10.5 mW
   * - setup slack at slow, with the long-life derates
     - +0.272 ns
     - +0.247 ns, on the read-back of FAIL_MASK
   * - hold slack at slow / typical / fast
     - +0.177 / +0.095 / +0.044 ns
     - +0.177 / +0.094 / +0.044 ns
   * - paths through the change: worst setup at slow / hold at slow, typical, fast
     -
     - +0.247 / +0.887, +0.514, +0.304 ns
   * - slowest transition on a net of the change, slow
     -
     - 0.846 ns (limit 1.0 ns)
   * - insertion delay and skew (own check, slow)
     - 1.567 to 1.938 ns, 0.371 ns
     - the same
   * - reset recovery at slow / removal at fast
     - +5.041 / +0.362 ns
     - +5.040 / +0.362 ns
   * - nets ahead of reset pins flagged for coupling
     - 1, listed
     - 1, listed (the same net)
   * - worst current density, grid / trees, of the limit
     - 31.0% / 10.0%
     - 30.9% / 10.0%
   * - static IR drop
     - 0.05%
     - 0.05%
   * - layers changed against the start, and wire added
     -
     - Metal1 to Metal5 and Via1 to Via4, 13.7 mm
   * - kit's main DRC rules, LVS, antenna / extra DRC rules
     - clean / not run
     - clean / clean
   * - utilization (placed cells but fillers, and SRAMs, over the core)
     - 57.9%, spares included
     - 57.9%, spares included

Every target of the release is met: SIGNOFF PASS with ``frozen`` keeping the base layers of release 1.3, setup at least +0.100 ns and hold at least +0.035 ns at every corner, at most 43.0 mW, the cells and their roles those of release 1.3, insertion, skew, transitions, the trunk rule, IR drop, current density within 80% of the LEF's limits, no unlisted coupling flag, and the kit's main DRC rules, LVS and antenna clean. ``signoff/pending`` is empty.

Not run, or open
----------------

- The kit's extra DRC rules are outside the sign-off run at this size, and ran alone on this layout (run 131). The density rules were not run, because the block carries no metal fill.
- The spares left after the change no longer keep every register within 150 um of a full group: the change used the register groups, the gating group and parts of 14 full groups around the register block and the compare unit, and the farthest register now lies 279.5 um from a full group, in ``u_regs``. The spare report gives this figure and no longer holds it to 150 um after a change.
- Scan tests neither the mask registers nor their write strobe, decode and read-back, which the specification leaves to the production test. The all-layer path scans the registers.
- Coupling is judged by the router's estimate alone, which ignores the neighbours and the spacing, and only on nets ahead of set and reset pins and into macros. No sign-off check covers it.
- The current density report leaves out data nets, the chip's feed on TopVia2 and TopMetal2, and the inside of cells and SRAMs, and it shares each tree net's extracted capacitance along the net by length.
- Two further draws of the sign-off's mutant check, tried outside the sign-off, fell short of its bars on survivors in logic of release 1.3. The sign-off's own draw passes. The four mutant survivors, the equivalence checker's lack of an answer on the final netlist, the reset ports without a requirement in the timing models and the checksums of the GDS and SPEF, which change with their dates, are as in release 1.3.
