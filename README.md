# batiste-fmt

batiste-fmt is the match-loop vector formatter of an 8-channel tester pin-electronics ASIC. It takes a
stream of 64-bit test vectors, runs them through a sequencer with counted loops, repeats, branches and
match loops, formats each pin's drive edges from one of 64 timing sets with per-pin deskew, and checks the
comparator strobes that come back. It is one flat hardened block on IHP SG13G2, with eight SRAM macros, on
a 117.6 MHz vector clock and a 40 MHz register clock, built for the long-life grade.

![routed block](runs/batiste_fmt_routed.png)

## Release 1.3

Release 1.3 is commit `4d21afe` (tag `v1.3`). It makes the block ready for metal-only ECOs at the
long-life grade. It is a new layout of the
floorplan of release 1.2 with the same outline, pins, pin order, RTL, netlist function and scan chains, and
it adds 1,167 spare cells in 104 groups, a fix for coupling on the reset trees and a measure of
electromigration. Its [release note](doc/release_1.3.rst) gives what changed and what is signed off.
Releases 1.2 (commit `2121572`, tag `v1.2`, [release note](doc/release_1.2.rst)), 1.1 (commit `2a5ca14`,
tag `v1.1`, [release note](doc/release_1.1.rst)) and 1.0 (commit `21379d7`, tag `v1.0`,
[release note](doc/release_1.0.rst)) stay buildable from their tags.

## Targets and results

The figures come from run 126: `make signoff` on a clean checkout of the release commit `4d21afe`, with
an empty home folder, which gave SIGNOFF PASS and passed every own check. Later commits change only documents
and run records. The RTL was last changed at `09a56f5`. The run
column names another run where a figure comes from there, and the last column gives release 1.2 (run 118)
where the figure changed. Run records are in [runs/](runs/).

| target | limit | measured | run | release 1.2 |
| --- | --- | --- | --- | --- |
| vector clock at slow (1.08 V, 125 C) with OCV and aging derates, setup | 8.5 ns, slack >= 0; since release 1.2 >= +0.100 ns | +0.272 ns | 126 | +0.280 ns |
| hold, functional, at slow / typical / fast | >= 0; since release 1.2 >= +0.035 ns | +0.177 / +0.095 / +0.044 ns | 126 | +0.169 / +0.088 / +0.044 ns |
| scan shift mode at 40 ns, setup / hold | >= 0 | +27.3 / +0.044 ns | 126 | +27.2 / +0.044 ns |
| register clock, asynchronous | 25 ns | met (all clocks in the slack items) | 126 | |
| reset recovery at slow / removal at fast | >= 0 | +5.041 / +0.362 ns | 126 | +4.137 / +0.368 ns |
| insertion delay to every flop and SRAM clock pin, slow, derated | <= 2.7 ns | 1.567 to 1.938 ns | 126 (own check) | 1.614 to 2.093 ns |
| clock skew | <= 0.6 ns | 0.371 ns (own check), 0.242 ns (sign-off) | 126 | 0.479 ns, 0.254 ns |
| transition, data / clock nets | 1.0 / 0.5 ns | no pin over (19 of 19 electrical items) | 126 | |
| clock nets above the leaf buffers on Metal4 and Metal5 at double width and spacing | every piece, pin access aside | 0 pieces off the rule | 126 (own check) | |
| static IR drop per rail | <= 3% | 0.05% (the block's grid, fed at its TopMetal1 pins) | 126 | 0.04% |
| current density, grid / clock and control trees, fast corner | <= 80% of the technology LEF's average limits | 31.0% / 10.0% at worst | 123, 126 (own report) | |
| nets ahead of reset pins that coupling could flip, router's estimate | none, or listed with a reason | 1 flagged, listed (top net of the `vec_clk` reset tree, 0.67) | 121, 126 (own check) | 29 flagged |
| spare cells: every register within 150 um of every cell of a full group | 150 um | 142.5 um at worst, 104 groups | 126 (own report) | no spares |
| spare cell area, with their own tie cells | <= 4% of the placed standard-cell area | 2.96%, 1,167 spares and 318 tie cells | 126 (own report) | |
| strobe to first dependent edge code | <= 7 cycles | 5 cycles | 126 (bench) | |
| sustained throughput through loops, repeats and match exits | 1 vector per cycle | 1.000 | 126 (bench) | |
| outline (die), 1.6:1 | fixed at RTL freeze, at most 2,579,040 um2 | 2012.64 x 1258.74 um (1.5989:1), 2,533,390 um2, around the frozen core of 1962.72 x 1228.50 um | 126 (goals, floorplan check) | |
| utilization, placed cells but fillers, and the SRAMs, over the core | 52% at RTL freeze | 57.9% on the routed block, spares included | 126 (own check) | 57.0% |
| instances | about 30,000; since release 1.2 <= 27,500 placed besides the spares | 17,732 after synthesis, 27,088 placed besides the spares and their 318 tie cells (27,406 with those) | 126 | 27,111 |
| power on the sustained workload, typical | since release 1.2 <= 43.0 mW | 41.0 mW, 10.5 mW of it in the clock, 0.55 mW in the spare registers | 126 | 40.4 mW, 10.5 mW |
| `vec_clk` reset and `scan_en` trees | <= 7 levels, <= 1,040 and 1,220 buffers | 6 and 7 levels, 1,012 and 1,160 buffers | 126 | 6 and 6, 996 and 1,159 |
| `scan_mode` and `reg_clk` reset trees | <= 4 levels | 4 and 3 levels | 126 | 3 and 3 |
| tie cells | shared within the fanout limit | 291 for the design's 1,712 pins, and 318 for the spares' | 126 | |
| frozen against the routed block of release 1.2 | logic, ports, pins, pin order and outline kept | kept, the 109 spare registers listed as an exception | 126 | |
| `COMPARE_DEPTH` and supported round trip | 32 to 64 | 64, full rate up to a round trip of 58 cycles, stalls up to 250 | 002, 126 (bench) | |
| placed setup slack, slow, functional | within 5% of the period | +0.498 ns, the spares in place | 126 | +0.498 ns |
| DRC (kit's main rules) and LVS | clean | 0 markers, LVS clean | 126 | |
| DRC, kit's extra rules | clean | not run on this layout; 0 markers on release 1.2 (`make drc-extra`) | 120 | |
| line and branch coverage | >= 90% | 99.1% and 99.1% | 126 | |
| mutants caught, all / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | 126 | |
| hand-off views read back, slack against sign-off | within 10 ps | within 0.1 ps in both modes at slow, typical and fast | 127 | within 0.05 ps |
| timing models against flat timing | within 10 ps, or listed | within 4.9 ps optimistic, nothing listed | 127 | 4.6 ps |

## Status

The block is signed off and released as 1.3. `make signoff` on a clean checkout of the release commit rebuilt
every stage to the GDS and the routed block of release 1.2, the sign-off command passed all 31 of
its checks in both modes, `func` and `shift`, at the slow, typical and fast corners, the `lock`, `frozen`
and `goals` items among them, and the project's own checks passed: the scan shift simulation, the
four-state reset simulation, insertion delay and skew, the clock routing rule, utilization, the spare
report, the coupling check and the current density report (run 126). The hand-off views of that build, at
three corners, load and read back with the sign-off's slacks (run 127). CI also holds the placed block to
the floorplan and scan targets. The pending list is empty, and every target of release 1.3 is met.

Release 1.3 adds, at the same outline, pins and function:

- Spare cells for metal-only ECOs, sized in the plan's section Metal-only ECOs and spare cells from three
  changes and reviewed before they were built (design review, section Review of the metal-only ECO plan).
  101 full groups keep every register within 150 um of every cell of a group, and denser groups stand where
  a new register of the map and its compare gating would land. They take free sites of the detailed
  placement with the design locked, so its placed timing is that of release 1.2. `doc/spare_cells.txt`
  lists every spare cell with its place (run 122).
- A balancing target for the clock tree that the SRAM clock pins no longer set, and a balancing window of
  0.2 ns, which their own lead makes free of skew (run 122).
- Reset trees cut at the SRAMs and sized to hold their wire, which took the nets ahead of reset pins that
  the router's coupling estimate flags from 29 to 1 (run 121).
- A current density report on the grid and the clock and control trees (run 123).

What was not run, or stays short of the plan:

- The kit's extra DRC rules are not part of the sign-off run, as at a release of over 10,000 cells.
  `make drc-extra` runs them on the block's GDS in about an hour. They passed on the layout of release 1.2
  (run 120) and were not run on this one. The density rules were not run, because the block carries no
  metal fill.
- The static drop covers the block's own grid from its TopMetal1 pins. The chip grid's drop adds to it.
- Coupling is judged by the router's estimate, which takes a fixed share of each net's wire as coupled and
  ignores the neighbours and the spacing, on nets ahead of set and reset pins and into macros only. No
  sign-off check covers coupling, and `scan_en` is not judged.
- The current density report leaves out data nets, the chip's feed above TopMetal1 and the inside of the
  cells and SRAMs, and shares each tree net's extracted capacitance along it by length.
- An ECO register is not scanned unless the ECO also stitches it into a chain, and the spares serve
  `vec_clk` logic only (plan, section Metal-only ECOs and spare cells).
- Four mutants survive. Two were proved invisible at the ports. The other two change only when
  `reg_ack` rises after a reset, by one `reg_clk` cycle, within the interface specification's bound, so no
  test drawn from it can catch them (run 107, [the verification notes](doc/verification.rst), section Surviving mutants).
- The timing models are up to a few ps optimistic in their setup requirements, earliest outputs and
  earliest insertion, within the read-back's tolerance, and give no port requirement for the resets
  ([the integration notes](doc/integration.rst), section Model against flat timing).
- The project's equivalence run proves the placed netlist in CI. On the final netlist, with the clock
  gate copies of the clock stage, it gives no answer (see [the tools notes](tools/README.rst), section Equivalence), so that
  netlist rests on the sign-off command's equivalence check alone.
- The buffers of the placement on data nets stay. The Liberty fanout limit, the transition limit and setup
  need them, and with the placement's buffering turned off the later repair added as many (run 108).
- The GDS and SPEF checksums change with the dates in their headers.

RTL freeze was declared at commit `6536028`. The core of 1962.72 x 1228.50 um follows from 52%
utilization at 1.6:1 on the frozen netlist, the die of 2012.64 x 1258.74 um adds whole sites and rows
around it to make the outline 1.6:1, and the flow settings fix both. Since the freeze, an RTL change
needs a reason from a report, a review or a failing test. The changes of the second review are the only
ones so far.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, then synthesis and the
flow through detailed placement and the spare cells with equivalence, the floorplan and scan target check
(and its two seen-to-fail cases) and the early sign-off of the constraints. It took 3.1 minutes on 15 cores (`.ci/run` on a clean clone of `f366610`, run 126).

Other targets:

| target | what it does |
| --- | --- |
| `make place` | synthesis and the layout stages through detailed placement |
| `make clock-tree route eco finish gds` | the clock tree, routing, the ECO stage, fill and the merged GDS |
| `make hold-eco` | the hold ECO on the routed block, with the sign-off's parasitics of that block |
| `make base-layout` | the routed block of release 1.2, built again from its commit, the start of the frozen check |
| `make scan-chain-list` | writes the scan chains of release 1.2, which the scan order stage keeps, off its routed block |
| `make frozen-fault` | the sign-off's frozen check on a copy of the final layout with two scan links swapped, expecting it to fail |
| `make drc-extra` | the kit's extra DRC rules on the block's GDS (about an hour, outside CI) |
| `make checks` | the project's own checks on the routed block (scan shift, four-state reset, insertion delay and skew, clock routing rule, utilization, spare report, coupling, current density) |
| `make check-faults` | each own check, and the flow's query for clock gates across SRAMs, on an input broken on purpose, expecting it to fail |
| `make mutant-proofs` | sequential equivalence of each surviving mutant against the RTL, and the reset-phase sweeps of the register bridge (minutes, outside CI) |
| `make cell-report` | the routed block's cells by role, the spares and their own tie cells apart, and its hold cells by the pin that each serves |
| `make spare-report` | the spare cells by kind and region, their area, and each unit's register farthest from a full group |
| `make spare-list` | writes `doc/spare_cells.txt`, every spare cell with its group, kind and place |
| `make coupling-check` | the nets ahead of reset pins that the router's coupling estimate flags on the routed block, against `flow/coupling_listed.txt` |
| `make em-report` | average current density of the grid at the fast corner and of the clock and control trees, against 80% of the LEF's limits (runs a sign-off power run of its own, about 4 minutes) |
| `make control-net-report` | the reset, scan enable and scan mode trees of the final block: sinks, buffers, depth, the longest chain and the stage that created each buffer |
| `make control-net-report-fault` | the same report on a cut stage DEF, a missing one and a wrong root, expecting it to fail |
| `make signoff` | every stage from a clean checkout to GDS and release 1.2's routed block, then the whole sign-off run and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration at the slow, typical and fast corners, with their sizes and checksums, in `build/handoff/` |
| `make handoff-check` | reads the views back as the chip will, compares the slacks with a sign-off slack run and each timing model with flat timing of the block |
| `make handoff-check-fault` | the read-back on a cut SPEF, on a Liberty of the wrong corner and on a model written without the derates, expecting it to fail |

Each stage reruns when the content of one of its sources changes, not its date, through checksum files
under `build/stamps`.

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow scripts' IHP platform under
`$FLOW_HOME` (for its technology LEF and RC settings),
OpenROAD, KLayout, Verilator and the installed `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and which of them runs each step are listed in [the tools notes](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the pipeline, floorplan, clocking and the derived
  sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and reset outcomes
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each
- [doc/verification.rst](doc/verification.rst): the testbench, coverage and mutants
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the hand-off views
- [doc/release_1.3.rst](doc/release_1.3.rst): the release note of release 1.3
- [doc/release_1.2.rst](doc/release_1.2.rst): the release note of release 1.2
- [doc/release_1.1.rst](doc/release_1.1.rst): the release note of release 1.1
- [doc/release_1.0.rst](doc/release_1.0.rst): the release note of release 1.0
- [runs/](runs/): the table of runs and a record of each run that decided something
