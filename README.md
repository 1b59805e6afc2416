# batiste-fmt

batiste-fmt is the match-loop vector formatter of an 8-channel tester pin-electronics ASIC. It takes a
stream of 64-bit test vectors, runs them through a sequencer with counted loops, repeats, branches and
match loops, formats each pin's drive edges from one of 64 timing sets with per-pin deskew, and checks the
comparator strobes that come back. It is one flat hardened block on IHP SG13G2, with eight SRAM macros, on
a 117.6 MHz vector clock and a 40 MHz register clock, built for the long-life grade.

![routed block](runs/batiste_fmt_routed.png)

## Release 1.5

Release 1.5 is commit `2aba6eb` (tag `v1.5`). It makes the register bridge serve each register access
once when resets meet it: a request that the host holds across any number of `vec_rst_n` and `reg_rst_n`
pulses, at any spacing, gets `reg_ack` once both resets are released, with a write in effect once and never
strobed after `reg_ack`. Release 1.4.1 strobed such a write a second time after `reg_ack` when two
`vec_rst_n` pulses came close together, which its own check `make bridge-double-reset` found and which left
it short of sign-off on that item. The fix is a second metal-only change, on the routed block of release 1.4,
through 30 of the spare cells: no cell is added, removed, moved or resized, and only Metal1 to Metal5 and
their vias change. `make signoff` builds release 1.3's block from its commit, makes the FAIL_MASK change on it,
checks the result against release 1.4's DEF checksum, and makes the bridge change on that. The
[release note](doc/release_1.5.rst) gives what changed and what is signed off. Releases 1.4 and 1.4.1
stay buildable from their tags.

## Release 1.4.1

Release 1.4.1 is commit `774f0b6` (tag `v1.4.1`). It grows the testbench so that it holds under
six further draws of the mutant check beside the sign-off's own, and adds mutant proofs for the survivors
that the ports cannot show. The RTL, constraints, flow, layout and hand-off views are those of release 1.4,
and `make signoff` checks that the final DEF is byte for byte release 1.4's. The
[release note](doc/release_1.4.1.rst) gives what changed and what did not.

## Release 1.4

Release 1.4 is commit `778d0c3` (tag `v1.4`). It adds the register FAIL_MASK at 0x008, one bit per
channel, whose set bit keeps that channel's compare fails out of the fail counters and the capture log. It
is a metal-only ECO on the routed block of release 1.3: the change rewires Metal1 to Metal5 and their vias
to 63 of the spare cells, and no cell is added, removed, moved or resized. The release is that metal-only build, which `make signoff` makes from the routed
block of release 1.3, built again from its commit `4d21afe`. The all-layer path, the flow from the new RTL
through placement, stays buildable for a later full re-layout, and CI runs it. The
[release note](doc/release_1.4.rst) gives what changed and what is signed off. Release 1.4 and releases 1.3
(commit `4d21afe`, tag `v1.3`, [release note](doc/release_1.3.rst)), 1.2 (commit `2121572`, tag `v1.2`,
[release note](doc/release_1.2.rst)), 1.1 (commit `2a5ca14`, tag `v1.1`, [release note](doc/release_1.1.rst))
and 1.0 (commit `21379d7`, tag `v1.0`, [release note](doc/release_1.0.rst)) stay buildable from their tags.

## Targets and results

The figures come from run 138: `make signoff` on a clean checkout of `2aba6eb`, with an empty home
folder, which gave SIGNOFF PASS and passed every own check, `make bridge-double-reset` among them. Later commits
change only documents and run records.
The RTL was last changed at `35fff52`. The run column names another run where a figure comes from there, and the
last column gives release 1.4.1 (run 135) where the figure changed in release 1.5. Run records are in
[runs/](runs/).

| target | limit | measured | run | release 1.4.1 |
| --- | --- | --- | --- | --- |
| vector clock at slow (1.08 V, 125 C) with OCV and aging derates, setup | 8.5 ns, slack >= +0.100 ns | +0.247 ns, on the read-back of FAIL_MASK | 138 | |
| hold, functional, at slow / typical / fast | >= +0.035 ns | +0.177 / +0.094 / +0.044 ns | 138 | |
| paths through the cells and nets of the bridge change, worst setup at slow / hold at slow, typical, fast | as above | +4.447 / +0.574, +0.339, +0.197 ns | 138 (`make eco-paths`) | FAIL_MASK change: +0.247 / +0.887, +0.514, +0.304 ns |
| scan shift mode at 40 ns, setup / hold | >= 0 | +26.4 / +0.044 ns | 138 | +27.3 / +0.044 ns |
| register clock, asynchronous | 25 ns | met (all clocks in the slack items) | 138 | |
| reset recovery at slow / removal at fast | >= 0 | +5.040 / +0.363 ns | 138 | +5.040 / +0.362 ns |
| insertion delay to every flop and SRAM clock pin, slow, derated | <= 2.7 ns | 1.567 to 1.938 ns | 138 (own check) | |
| clock skew | <= 0.6 ns | 0.371 ns (own check) | 138 | |
| transition, data / clock nets | 1.0 / 0.5 ns | no pin over (19 of 19 electrical items); the bridge change's nets at most 0.589 ns (`make eco-paths`) | 138 | the FAIL_MASK change's at most 0.846 ns |
| clock nets above the leaf buffers on Metal4 and Metal5 at double width and spacing | every piece, pin access aside | 0 pieces off the rule | 138 (own check) | |
| static IR drop per rail | <= 3% | 0.05% (the block's grid, fed at its TopMetal1 pins) | 138 | |
| current density, grid / clock and control trees, fast corner | <= 80% of the technology LEF's average limits | 30.9% / 10.0% at worst | 138 (own report) | |
| nets ahead of reset pins that coupling could flip, router's estimate | none, or listed with a reason | 1 flagged, listed (top net of the `vec_clk` reset tree, 0.67) | 138 (own check) | |
| frozen against the routed block of release 1.4 | base layers, logic, ports, pins, pin order, outline and the layers above Metal5 kept | kept: 0 cells added, removed, resized or moved, 65 nets rerouted, the 4 spare registers and 118 bridge registers whose inputs the change joins listed | 138 | against release 1.3: 147 nets, 25 registers |
| layers changed by the change (its masks) | Metal1 to Metal5 and their vias | Metal1 to Metal5, Via1 to Via4; 5.3 mm of wire added, 3.3 mm of it on the 30 new nets | 138 (`make eco-report`) | FAIL_MASK change: 13.7 mm, 11.9 mm on 63 nets |
| spare cells used / left | | 93 used (30 by the bridge change); 1,074 left in 82 full groups and the rest; the farthest register now 300.6 um from a full group, in the bridge (reported) | 138 (own report) | 63, 1,104 in 87 full groups, 279.5 um |
| two flops of the new synchronizer | as near as the spares allow | the nearest free pair, 100.7 um apart, 86.0 um of wire between them | 138 (`make eco-report`) | |
| strobe to first dependent edge code | <= 7 cycles | 5 cycles | 138 (bench) | |
| sustained throughput through loops, repeats and match exits | 1 vector per cycle | 1.000 | 138 (bench) | |
| outline (die), 1.6:1 | fixed at RTL freeze, at most 2,579,040 um2 | 2012.64 x 1258.74 um (1.5989:1), 2,533,390 um2, around the frozen core of 1962.72 x 1228.50 um | 138 (goals) | |
| utilization, placed cells but fillers, and the SRAMs, over the core | 52% at RTL freeze | 57.9% on the routed block, spares included | 138 (own check) | |
| instances | about 30,000; <= 27,500 placed besides the spares | 17,884 after synthesis, 27,088 placed besides the spares and their 318 tie cells | 138 | 17,810, 27,088 |
| power on the sustained workload, typical | <= 43.0 mW | 41.1 mW (41.09), 10.5 mW of it in the clock | 138 | 41.0 mW (41.01) |
| DRC (kit's main rules), LVS and antenna | clean | 0 markers, LVS clean, 0 antenna violations | 138 | |
| DRC, kit's extra rules | clean | 0 markers (`make drc-extra`, on the same DEF) | 140 | run 131 on release 1.4 |
| line and branch coverage | >= 90% | 99.1% and 99.1% (99.103% and 99.115%) | 138 | 99.086% and 99.095% |
| mutants caught in the sign-off's draw, all / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20; survivor 12 lies in the changed logic and moves only the time of `reg_ack` after a reset (run 136) | 138 | 27 of 30 / 19 of 20 |
| mutants caught in six further draws (seeds 1 to 6), all / control logic | each 26 of 30 / 14 of 20, or every survivor answered | not drawn again on the RTL of release 1.5; run 133 gave 25 to 29 of 30 / 14 to 19 of 20 on release 1.4.1's RTL | 133 | |
| testbench runs together on the RTL | < 40 s | 7.6 s (the sign-off's figure; 10.2 s in run 137, beside other runs) | 138 | 9.3 s |
| register bridge serves each request once across resets | once, never after `reg_ack` | 0 faults in 1,981,448 cases of eleven sweeps (`make bridge-double-reset`); `reg_ack` at most 14.0 `reg_clk` cycles after the later release (limit 24) | 138, 136 | strobed again after `reg_ack` in 20,375 of 614,400 cases (run 134) |
| hand-off views read back, slack against sign-off | within 10 ps | within 0.1 ps in both modes at slow, typical and fast | 139 | |
| timing models against flat timing | within 10 ps, or listed | within 4.9 ps optimistic, nothing listed | 139 | |

## Status

The block is signed off and released as 1.5. `make signoff` on a clean checkout built the routed block of
release 1.3 again from its commit, made the FAIL_MASK change on it and found the result byte for byte that of
release 1.4's sign-off, made the bridge change on that, and the sign-off command passed all 31 of its checks in
both modes, `func` and `shift`, at the slow, typical and fast corners, the `lock`, `frozen`, `goals` and `record`
items among them. `gatesim` ran the testbench on the synthesized and the final netlists. The project's own checks
passed: the scan shift simulation, the four-state reset simulation, insertion delay and skew, the clock routing
rule, utilization, the spare report, the coupling check, the current density report, the change report and the
bridge check `make bridge-double-reset` (run 138). The hand-off views of the final layout read back with the
sign-off's slacks (run 139), and the kit's extra DRC rules found no marker on the same layout (run 140). CI holds the
all-layer path of the RTL to the floorplan and scan targets through placement. The pending list is empty.

Release 1.4.1 passed the sign-off command while one of the project's own checks, `make bridge-double-reset`,
failed on it, so it was not signed off on that item (run 134). Release 1.5 closes it.

Release 1.5 adds, at the same outline, pins, ports and cells:

- One serving per request across resets, specified and reviewed before the layout (interface specification,
  section Resets meeting a request; design review, section Review of the bridge change, four findings, two of
  them high and fixed in the RTL, one fixed in the specification).
- The bridge RTL: both halves wait until the other has cleared for the last reset pulse, a new `reg_req`
  synchronizer and the registers `served_pending` and `strobe_skipped` in the `vec_clk` half, an answered
  request kept done through a clear, and a dropped request finished in the new state `PORT_DROP`.
- The metal-only stage `20_bridge_eco` and its change file `flow/eco/bridge_once.eco`, which take 30 spares
  by query on release 1.4's routed block, checked first against that release's DEF checksum (plan, section
  Change (b) as built; run 137).
- `make bridge-double-reset`, eleven sweeps of the bridge alone across resets, in `make checks` and CI, and
  `make bridge-double-reset-fault`, which sees it fail on the bridge of release 1.4; and a part of the main
  testbench, `test=double_reset_flush`, that fails on release 1.4's bridge (verification notes, section
  Register bridge across resets; run 136).

Release 1.4.1 adds, with the RTL and the layout unchanged:

- Eight testbench parts at the end of five runs, which catch twelve mutants that six further draws of the
  mutant check found the testbench of release 1.4 missing (runs 132 and 133; verification notes, sections
  Checks from the mutant draws and Mutant draws).
- Jobs of `make mutant-proofs` for the survivors that the ports cannot show, and every survivor of the seven
  draws with its check, proof or reason (run 134; verification notes, section Surviving mutants).
- `make layout-sum`, which holds the rebuilt block to release 1.4's checksum, and `make bridge-double-reset`,
  which failed on release 1.4.1's bridge (run 134) and passes on release 1.5's.

Release 1.4 adds, at the same outline, pins, ports and cells:

- FAIL_MASK, specified and reviewed before the RTL (interface specification, sections Registers and Fail
  mask; design review, section Review of the FAIL_MASK change), with eight new testbench checks (verification
  notes, section FAIL_MASK checks).
- The metal-only stage `19_metal_eco` and its change file `flow/eco/fail_mask.eco`, which take 63 spares by
  query and reroute only the changed nets (plan, section Change (a) as built; run 128).
- The change report, the paths through the change at each corner, and fault targets for a spare kind that is
  used up, a short list of used spares, a changed start and a moved filler.

What was not run, or stays short of the plan:

- The kit's extra DRC rules are not part of the sign-off run, as at a release of over 10,000 cells.
  `make drc-extra` runs them on the block's GDS in about an hour (run 140). The density rules were not run,
  because the block carries no metal fill.
- After both changes, the spares left keep registers of the register bridge, the register block and around
  the compare unit up to 300.6 um from a full group, against the 150 um that release 1.3 placed them for. The
  spare report gives the figure and holds it to 150 um only before a change.
- Scan tests neither the mask registers nor their write strobe, decode and read-back (about 30 gates and 8
  registers), nor the four new registers of the bridge and the gates of its change, which block the strobe
  and acknowledge of the bridge's `vec_clk` half for the pattern generator. The interface specification asks
  the test set-up to clear the mask by `vec_rst_n` and the production test to write and read FAIL_MASK.
- An acknowledge already on its way when `vec_rst_n` asserts still reaches the port, up to two `reg_clk` edges
  after the assertion, for an access that the pulse then clears. No synchronous bridge can close that window;
  the interface specification states it (design review, finding F3), and the bridge check holds it to two
  edges.
- The bridge's rules hold at the specified clock periods. A `reg_clk` period below about 17 ns would let a
  one-cycle low of `reg_req` pass unseen in `vec_clk` (finding F4), and the bridge check runs with `vec_clk` at
  8.0 and 8.5 ns and `reg_clk` at 25 ns only.
- The bridge check and the proofs run on the bridge alone, with models of the host and of the register file.
  The whole block was simulated across two close `vec_rst_n` pulses only in the ten cases of
  `test=double_reset_flush`. The register file's answer within five `vec_clk` cycles, which the models take,
  is assumed.
- The static drop covers the block's own grid from its TopMetal1 pins. The chip grid's drop adds to it.
- Coupling is judged by the router's estimate, which takes a fixed share of each net's wire as coupled and
  ignores the neighbours and the spacing, on nets ahead of set and reset pins and into macros only. No
  sign-off check covers coupling, and `scan_en` is not judged.
- The current density report leaves out data nets, the chip's feed above TopMetal1 and the inside of the
  cells and SRAMs, and shares each tree net's extracted capacitance along it by length.
- Four mutants survive the sign-off's draw. Two (1 and 105) are proved invisible at the ports. Survivor 2
  and survivor 12, which lies in the changed logic, change only when `reg_ack` rises after a reset, which the
  interface specification bounds from above only ([the verification notes](doc/verification.rst), section
  Surviving mutants, run 136).
- The six further draws of the mutant check (seeds 1 to 6) were not drawn again on the RTL of release 1.5.
  On release 1.4.1's RTL seeds 3 and 4 stayed at 25 of 30, one below the bar over all modules, with every
  survivor answered by a check, a proof, a figure or an argument (run 133).
- The bus rule of the register bridge (one access at a time on a held bus), which five mutant proofs assume,
  is proved with the clocks modelled by ratio; at the real periods the proof gives no answer (run 136).
- The timing models are up to a few ps optimistic in their setup requirements, earliest outputs and
  earliest insertion, within the read-back's tolerance, and give no port requirement for the resets
  ([the integration notes](doc/integration.rst), section Model against flat timing).
- The project's equivalence run proves the placed netlist of the all-layer path in CI. It was not run on the
  netlist of the bridge change; on the final netlists before it gave no answer (run 129; see
  [the tools notes](tools/README.rst), section Equivalence). That netlist rests on the sign-off command's
  equivalence checks, which prove it against the synthesis of the new RTL and against the RTL.
- The GDS and SPEF checksums change with the dates in their headers.

RTL freeze was declared at commit `6536028`. The core of 1962.72 x 1228.50 um follows from 52%
utilization at 1.6:1 on the frozen netlist, the die of 2012.64 x 1258.74 um adds whole sites and rows
around it to make the outline 1.6:1, and the flow settings fix both. Since the freeze, an RTL change
needs a reason from a report, a review or a failing test. The changes of the second review, the
FAIL_MASK function of release 1.4 and the register bridge fix of release 1.5 are the only ones so far.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks and the bridge check
`make bridge-double-reset`, then synthesis and the all-layer flow through detailed placement and the spare
cells with equivalence, the floorplan and scan target check (and its two seen-to-fail cases) and the early
sign-off of the constraints. It took 4.2 minutes on 15 cores (`.ci/run` on a clean clone of `2aba6eb`, with an
empty environment, beside run 138).

Other targets:

| target | what it does |
| --- | --- |
| `make place` | synthesis and the layout stages of the all-layer path through detailed placement and the spare cells |
| `make clock-tree route eco finish` | the all-layer path's clock tree, routing, its ECO stage and fill |
| `make gds` | the merged GDS of the release, the bridge change on release 1.4's routed block |
| `make hold-eco` | the hold ECO of the all-layer path on its routed block, with the sign-off's parasitics of that block |
| `make start-layout` | the routed block of release 1.3, built again from its commit and checked against its DEF checksum, the start of the change and of the frozen check |
| `make metal-eco` | the FAIL_MASK change of `flow/eco/fail_mask.eco` on the routed block of release 1.3, which gives release 1.4's block |
| `make bridge-eco` | the bridge change of `flow/eco/bridge_once.eco` on release 1.4's block, once that block matches release 1.4's checksum, the release's final stage |
| `make eco-report` | the spares that the bridge change took, by kind and place with the signal of each, the layers whose shapes changed against release 1.4's block, the wire added and the wire between the synchronizer's flops, and the spare report of the spares left |
| `make eco-paths` | every path through the bridge change's nets at slow, typical and fast, with the parasitics of a sign-off run (`ECO_SIGNOFF`) |
| `make metal-eco-fault` | the change stage on a change file that asks for a spare kind that no free spare has, expecting it to stop |
| `make scan-chain-list` | writes the scan chains of release 1.2, which the scan order stage keeps, off the routed block of release 1.3, which has the same chains |
| `make frozen-fault` | the sign-off's frozen check on copies of the final layout with two scan links swapped and with a filler moved, expecting it to fail on logic and on the base layers |
| `make drc-extra` | the kit's extra DRC rules on the block's GDS (about an hour, outside CI) |
| `make checks` | the project's own checks on the routed block (scan shift, four-state reset, insertion delay and skew, clock routing rule, utilization, spare report, coupling, current density, change report, release 1.4's checksum, bridge check) |
| `make check-faults` | each own check, and the flow's query for clock gates across SRAMs, on an input broken on purpose, expecting it to fail |
| `make mutant-proofs` | sequential equivalence or an invariant for each surviving mutant, the reset-phase sweeps of the register bridge and the bench sweeps of two register-file mutants (about an hour of job time, outside CI) |
| `make bus-rule-proofs` | the register bridge's bus rule with the clocks by ratio, on the RTL, with a free host and on the survivor that it takes, and the job that must fail on it, with `vec_clk` at 8.0 ns and at 8.5 ns (about 2 minutes, outside CI) |
| `make bridge-double-reset` | the register bridge alone across `vec_rst_n` and `reg_rst_n` pulses in eleven sweeps, against the interface specification, section Resets meeting a request, once with `vec_clk` at 8.0 ns and once at 8.5 ns (about a minute); `make bridge-double-reset-fault` runs it on the bridge of release 1.4, expecting it to fail at both periods |
| `make layout-sum` | the routed block of release 1.4, built again, against the checksum of that release's sign-off run; part of `make checks` |
| `make cell-report` | the routed block's cells by role, the spares, the spares in use and their own tie cells apart, and its hold cells by the pin that each serves |
| `make spare-report` | the spare cells left by kind and region, their area, the spares that the change used, and each unit's register farthest from a full group of those left |
| `make spare-list` | writes `doc/spare_cells.txt`, every spare cell left with its group, kind and place |
| `make coupling-check` | the nets ahead of reset pins that the router's coupling estimate flags on the routed block, against `flow/coupling_listed.txt` |
| `make em-report` | average current density of the grid at the fast corner and of the clock and control trees, against 80% of the LEF's limits (runs a sign-off power run of its own, about 4 minutes) |
| `make control-net-report` | the reset, scan enable and scan mode trees of the final block: sinks, buffers, depth, the longest chain and the stage that created each buffer |
| `make control-net-report-fault` | the same report on a cut stage DEF, a missing one and a wrong root, expecting it to fail |
| `make signoff` | from a clean checkout, release 1.3's routed block from its commit, the FAIL_MASK change checked against release 1.4, the bridge change, the GDS and the synthesis of the new RTL, then the whole sign-off run and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration at the slow, typical and fast corners, with their sizes and checksums, in `build/handoff/` |
| `make handoff-check` | reads the views back as the chip will, compares the slacks with a sign-off slack run and each timing model with flat timing of the block |
| `make handoff-check-fault` | the read-back on a cut SPEF, on a Liberty of the wrong corner and on a model written without the derates, expecting it to fail |

Each stage reruns when the content of one of its sources changes, not its date, through checksum files
under `build/stamps`.

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow scripts' IHP platform under
`$FLOW_HOME` (for its technology LEF and RC settings),
OpenROAD, KLayout, Verilator, Yosys and SymbiYosys (for the mutant proofs) and the installed `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and which of them runs each step are listed in [the tools notes](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the pipeline, floorplan, clocking and the derived
  sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and reset outcomes
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each
- [doc/verification.rst](doc/verification.rst): the testbench, coverage and mutants
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the hand-off views
- [doc/release_1.5.rst](doc/release_1.5.rst): the release note of release 1.5
- [doc/release_1.4.1.rst](doc/release_1.4.1.rst): the release note of release 1.4.1
- [doc/release_1.4.rst](doc/release_1.4.rst): the release note of release 1.4
- [doc/release_1.3.rst](doc/release_1.3.rst): the release note of release 1.3
- [doc/release_1.2.rst](doc/release_1.2.rst): the release note of release 1.2
- [doc/release_1.1.rst](doc/release_1.1.rst): the release note of release 1.1
- [doc/release_1.0.rst](doc/release_1.0.rst): the release note of release 1.0
- [runs/](runs/): the table of runs and a record of each run that decided something
