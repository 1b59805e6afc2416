# batiste-fmt

batiste-fmt is the match-loop vector formatter of an 8-channel tester pin-electronics ASIC. It takes a
stream of 64-bit test vectors, runs them through a sequencer with counted loops, repeats, branches and
match loops, formats each pin's drive edges from one of 64 timing sets with per-pin deskew, and checks the
comparator strobes that come back. It is one flat hardened block on IHP SG13G2, with eight SRAM macros, on
a 117.6 MHz vector clock and a 40 MHz register clock, built for the long-life grade.

![routed block](runs/batiste_fmt_routed.png)

## Release 1.2

Release 1.2 is commit `2121572` (tag `v1.2`). It is a new layout of the floorplan of release 1.1 with the
same outline, pins, pin order, RTL, netlist function and scan chains, and 2,806 fewer cells and 6.4 mW less
power. Its [release note](doc/release_1.2.rst) gives what changed and what is signed off, and the hand-off
views built from it are listed with their checksums in run 119. Releases 1.1 (commit `2a5ca14`, tag `v1.1`,
[release note](doc/release_1.1.rst)) and 1.0 (commit `21379d7`, tag `v1.0`,
[release note](doc/release_1.0.rst)) stay buildable from their tags.

## Targets and results

The figures come from run 118: `make signoff` on a clean checkout of commit `2de6de6`, with an empty home
folder, which gave SIGNOFF PASS and passed every own check. The release commit `2121572` differs from it
only in the hand-off script, which the sign-off does not read. The RTL was last changed at
`09a56f5`. The run column names another run where a figure comes from there, and the last column gives
release 1.1 (run 113) where the figure changed. Run records are in [runs/](runs/).

| target | limit | measured | run | release 1.1 |
| --- | --- | --- | --- | --- |
| vector clock at slow (1.08 V, 125 C) with OCV and aging derates, setup | 8.5 ns, slack >= 0; release 1.2 >= +0.100 ns | +0.280 ns | 118 | +0.233 ns |
| hold, functional, at slow / typical / fast | >= 0; release 1.2 >= +0.035 ns | +0.169 / +0.088 / +0.044 ns | 118 | +0.182 / +0.096 / +0.045 ns |
| scan shift mode at 40 ns, setup / hold | >= 0 | +27.2 / +0.044 ns | 118 | +27.3 / +0.045 ns |
| register clock, asynchronous | 25 ns | met (all clocks in the slack items) | 118 | |
| insertion delay to every flop and SRAM clock pin, slow, derated | <= 2.7 ns | 1.614 to 2.093 ns | 118 (own check) | 1.942 to 2.335 ns |
| clock skew | <= 0.6 ns | 0.479 ns (own check), 0.254 ns (sign-off) | 118 | 0.394 ns, 0.307 ns |
| transition, data / clock nets | 1.0 / 0.5 ns | no pin over (19 of 19 electrical items) | 118 | |
| clock nets above the leaf buffers on Metal4 and Metal5 at double width and spacing | every piece, pin access aside | 0 pieces off the rule | 118 (own check) | |
| static IR drop per rail | <= 3% | 0.04% (the block's grid, fed at its TopMetal1 pins) | 118 | 0.05% |
| strobe to first dependent edge code | <= 7 cycles | 5 cycles | 118 (bench) | |
| sustained throughput through loops, repeats and match exits | 1 vector per cycle | 1.000 | 118 (bench) | |
| outline (die), 1.6:1 | fixed at RTL freeze, at most 2,579,040 um2 | 2012.64 x 1258.74 um (1.5989:1), 2,533,390 um2, around the frozen core of 1962.72 x 1228.50 um | 118 (goals, floorplan check) | |
| utilization, placed cells but fillers and the SRAMs over the core | 52% at RTL freeze | 57.0% on the routed block | 118 (own check) | 58.3% |
| instances | about 30,000; release 1.2 <= 27,500 placed | 17,732 after synthesis, 27,111 placed | 118 | 29,917 |
| power on the sustained workload, typical | release 1.2 <= 43.0 mW | 40.4 mW, 10.5 mW of it in the clock | 118 | 46.8 mW, 16.8 mW |
| `vec_clk` reset and `scan_en` trees | <= 7 levels, <= 1,040 and 1,220 buffers | 6 levels, 996 and 1,159 buffers | 117, 118 | 24 and 22 levels, 1,140 and 1,488 |
| `scan_mode` and `reg_clk` reset trees | <= 4 levels | 3 and 3 levels | 117, 118 | 12 and 1 |
| tie cells | shared within the fanout limit | 291 for 1,712 pins, at most 8 within 60 um | 117, 118 | 1,536 |
| frozen against the routed block of release 1.1 | logic, ports, pins, pin order and outline kept | kept, nothing listed as an exception | 118 | |
| `COMPARE_DEPTH` and supported round trip | 32 to 64 | 64, full rate up to a round trip of 58 cycles, stalls up to 250 | 002, 118 (bench) | |
| placed setup slack, slow, functional | within 5% of the period | +0.551 ns | 006 | |
| DRC (kit's main rules) and LVS | clean | 0 markers, LVS clean | 118 | |
| DRC, kit's extra rules | clean | 0 markers (`make drc-extra`, 61 minutes) | 120 | |
| line and branch coverage | >= 90% | 99.1% and 99.1% | 118 | |
| mutants caught, all / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | 118 | |
| hand-off views read back, slack against sign-off | within 10 ps | within 0.05 ps in both modes at slow, typical and fast | 119 | |
| timing models against flat timing | within 10 ps, or listed | within 4.6 ps optimistic, nothing listed | 119 | |

## Status

The block is signed off and released as 1.2. `make signoff` on a clean checkout of commit `2de6de6`
rebuilt every stage to the GDS and the routed block of release 1.1, the sign-off command passed
all 31 of its checks in both modes, `func` and `shift`, at the slow, typical and fast corners, the
`lock`, `frozen` and `goals` items among them, and the project's own scan shift simulation, four-state
reset simulation, insertion delay and skew check, clock routing check and utilization passed (run 118).
The hand-off views of that build, at three corners, load and read back with the sign-off's slacks
(run 119). The same `make signoff` on a clean checkout of `bfb384b`, which adds this release's documents,
passed again with the same layout. CI also holds the placed block to the floorplan and scan targets. The
pending list is empty, and every target of release 1.2 is met.

Release 1.2 recovers power and area at the same outline, pins and function (run 117):

- The clock tree drives the 861 clock gates directly, without the buf_4 that stood ahead of each, and
  its upper buffers are sized at an eighth of their load. The clock draws 10.5 mW in place of 16.8 mW.
- Tied pins share 291 tie cells, in place of one tie cell each.
- A stage of its own builds the reset, scan enable and scan mode trees from the places of their sinks,
  within 6 levels, where the placement repairs had strung up to 24.
- The scan chains keep the order of release 1.1, and the sign-off's `frozen` check shows the netlist
  unchanged but for buffers, sizes and tie cells against release 1.1's routed block.

What was not run, or stays short of the plan:

- The kit's extra DRC rules are not part of the sign-off run, as at a release of over 10,000 cells.
  `make drc-extra` runs them from the committed configuration on the block's GDS, and they passed on
  the layout of release 1.2 (run 120).
  The density rules were not run, because the block carries no metal fill.
- The static drop covers the block's own grid from its TopMetal1 pins. The chip grid's drop adds to it.
- Four mutants survive. Two were proved invisible at the ports. The other two change only when
  `reg_ack` rises after a reset, by one `reg_clk` cycle, within the interface specification's bound, so no
  test drawn from it can catch them (run 107, [the verification notes](doc/verification.rst), section Surviving mutants).
- The timing models are up to 4.6 ps optimistic in their setup requirements, earliest outputs and
  earliest insertion, within the read-back's tolerance, and give no port requirement for the resets
  ([the integration notes](doc/integration.rst), section Model against flat timing).
- The hand-off LEF now blocks every used layer over the whole die, where the abstract of release 1.1
  left about a quarter of Metal2 to Metal5 open. The chip must route over the block on TopMetal2 only
  (run 119).
- The project's equivalence run proves the placed netlist in CI. On the final netlist, with the clock
  gate copies of the clock stage, it gives no answer (see [the tools notes](tools/README.rst), section Equivalence), so that
  netlist rests on the sign-off command's equivalence check alone.
- The buffers of the placement on data nets (3,446 over the fanout limit, 683 on long wires, 534 for
  setup in release 1.1) stay. The Liberty fanout limit, the transition limit and setup need them, and
  with the placement's buffering turned off the later repair added as many (run 108).
- At the timing repair the router warns that coupling could flip about 15 control tree nets ahead of
  reset pins. No sign-off check covers coupling. The upper nets of the trees carry the trunk rule's
  double spacing against it.

RTL freeze was declared at commit `6536028`. The core of 1962.72 x 1228.50 um follows from 52%
utilization at 1.6:1 on the frozen netlist, the die of 2012.64 x 1258.74 um adds whole sites and rows
around it to make the outline 1.6:1, and the flow settings fix both. Since the freeze, an RTL change
needs a reason from a report, a review or a failing test. The changes of the second review are the only
ones so far.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, then synthesis and the
flow through detailed placement with equivalence, the floorplan and scan target check (and its
seen-to-fail case) and the early sign-off of the constraints. It took 3.2 minutes on 15 cores (`.ci/run` on a clean clone of `bfb384b`, run 118).

Other targets:

| target | what it does |
| --- | --- |
| `make place` | synthesis and the layout stages through detailed placement |
| `make clock-tree route eco finish gds` | the clock tree, routing, the ECO stage, fill and the merged GDS |
| `make hold-eco` | the hold ECO on the routed block, with the sign-off's parasitics of that block |
| `make base-layout` | the routed block of release 1.1, built again from its commit, the start of the frozen check |
| `make scan-chain-list` | writes the scan chains of release 1.1, which the scan order stage keeps, off its routed block |
| `make frozen-fault` | the sign-off's frozen check on a copy of the final layout with two scan links swapped, expecting it to fail |
| `make drc-extra` | the kit's extra DRC rules on the block's GDS (about an hour, outside CI) |
| `make checks` | the project's own checks on the routed block (scan shift, four-state reset, insertion delay and skew, clock routing rule, utilization) |
| `make check-faults` | each own check, and the flow's query for clock gates across SRAMs, on an input broken on purpose, expecting it to fail |
| `make mutant-proofs` | sequential equivalence of each surviving mutant against the RTL, and the reset-phase sweeps of the register bridge (minutes, outside CI) |
| `make cell-report` | the routed block's cells by role, and its hold cells by the pin that each serves |
| `make control-net-report` | the reset, scan enable and scan mode trees of the final block: sinks, buffers, depth, the longest chain and the stage that created each buffer |
| `make control-net-report-fault` | the same report on a cut stage DEF, a missing one and a wrong root, expecting it to fail |
| `make signoff` | every stage from a clean checkout to GDS and release 1.1's routed block, then the whole sign-off run and the own checks |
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
- [doc/release_1.2.rst](doc/release_1.2.rst): the release note of release 1.2
- [doc/release_1.1.rst](doc/release_1.1.rst): the release note of release 1.1
- [doc/release_1.0.rst](doc/release_1.0.rst): the release note of release 1.0
- [runs/](runs/): the table of runs and a record of each run that decided something
