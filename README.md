# batiste-fmt

batiste-fmt is the match-loop vector formatter of an 8-channel tester pin-electronics ASIC. It takes a
stream of 64-bit test vectors, runs them through a sequencer with counted loops, repeats, branches and
match loops, formats each pin's drive edges from one of 64 timing sets with per-pin deskew, and checks the
comparator strobes that come back. It is one flat hardened block on IHP SG13G2, with eight SRAM macros, on
a 117.6 MHz vector clock and a 40 MHz register clock, built for the long-life grade.

![routed block](runs/batiste_fmt_routed.png)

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

The figures come from run 135: `make signoff` on a clean checkout of `774f0b6`, with an empty home folder,
which gave SIGNOFF PASS, passed every own check and found the final DEF byte for byte that of release 1.4's
sign-off, run 129. Later commits change only documents and run records. The RTL was last changed at `83caffe`.
The run column names another run where a figure comes from there, and the last column gives release 1.3
(run 126) where the figure changed in release 1.4. Run records are in [runs/](runs/).

| target | limit | measured | run | release 1.3 |
| --- | --- | --- | --- | --- |
| vector clock at slow (1.08 V, 125 C) with OCV and aging derates, setup | 8.5 ns, slack >= +0.100 ns | +0.247 ns, on the read-back of FAIL_MASK | 135 | +0.272 ns |
| hold, functional, at slow / typical / fast | >= +0.035 ns | +0.177 / +0.094 / +0.044 ns | 135 | +0.177 / +0.095 / +0.044 ns |
| paths through the cells and nets of the change, worst setup at slow / hold at slow, typical, fast | as above | +0.247 / +0.887, +0.514, +0.304 ns | 129 (`make eco-paths`) | |
| scan shift mode at 40 ns, setup / hold | >= 0 | +27.3 / +0.044 ns | 135 | |
| register clock, asynchronous | 25 ns | met (all clocks in the slack items) | 135 | |
| reset recovery at slow / removal at fast | >= 0 | +5.040 / +0.362 ns | 135 | +5.041 / +0.362 ns |
| insertion delay to every flop and SRAM clock pin, slow, derated | <= 2.7 ns | 1.567 to 1.938 ns | 135 (own check) | |
| clock skew | <= 0.6 ns | 0.371 ns (own check) | 135 | |
| transition, data / clock nets | 1.0 / 0.5 ns | no pin over (19 of 19 electrical items); the change's nets at most 0.846 ns (129, `make eco-paths`) | 135 | |
| clock nets above the leaf buffers on Metal4 and Metal5 at double width and spacing | every piece, pin access aside | 0 pieces off the rule | 135 (own check) | |
| static IR drop per rail | <= 3% | 0.05% (the block's grid, fed at its TopMetal1 pins) | 135 | |
| current density, grid / clock and control trees, fast corner | <= 80% of the technology LEF's average limits | 30.9% / 10.0% at worst | 135 (own report) | 31.0% / 10.0% |
| nets ahead of reset pins that coupling could flip, router's estimate | none, or listed with a reason | 1 flagged, listed (top net of the `vec_clk` reset tree, 0.67) | 128, 129 (own check) | |
| frozen against the routed block of release 1.3 | base layers, logic, ports, pins, pin order, outline and the layers above Metal5 kept | kept: 0 cells added, removed, resized or moved, 147 nets rerouted, the 25 changed registers listed | 135 | |
| layers changed by the change (its masks) | Metal1 to Metal5 and their vias | Metal1 to Metal5, Via1 to Via4; 13.7 mm of wire added, 11.9 mm of it on the 63 new nets | 135 (`make eco-report`) | |
| spare cells used / left | | 63 used; 1,104 left in 87 full groups and the rest; the farthest register now 279.5 um from a full group (reported) | 135 (own report) | 1,167, 142.5 um |
| strobe to first dependent edge code | <= 7 cycles | 5 cycles | 135 (bench) | |
| sustained throughput through loops, repeats and match exits | 1 vector per cycle | 1.000 | 135 (bench) | |
| outline (die), 1.6:1 | fixed at RTL freeze, at most 2,579,040 um2 | 2012.64 x 1258.74 um (1.5989:1), 2,533,390 um2, around the frozen core of 1962.72 x 1228.50 um | 135 (goals) | |
| utilization, placed cells but fillers, and the SRAMs, over the core | 52% at RTL freeze | 57.9% on the routed block, spares included | 135 (own check) | |
| instances | about 30,000; <= 27,500 placed besides the spares | 17,810 after synthesis, 27,088 placed besides the spares and their 318 tie cells | 135 | 17,732, 27,088 |
| power on the sustained workload, typical | <= 43.0 mW | 41.0 mW, 10.5 mW of it in the clock | 135 | 41.0 mW, 10.5 mW |
| DRC (kit's main rules), LVS and antenna | clean | 0 markers, LVS clean, 0 antenna violations | 135 | |
| DRC, kit's extra rules | clean | 0 markers (`make drc-extra`, on the same DEF) | 131 | not run |
| line and branch coverage | >= 90% | 99.1% and 99.1% | 135 | |
| mutants caught in the sign-off's draw, all / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20, none surviving in the FAIL_MASK logic | 135 | |
| mutants caught in six further draws (seeds 1 to 6), all / control logic | each 26 of 30 / 14 of 20, or every survivor answered | 25 to 29 of 30 / 14 to 19 of 20; seeds 3 and 4 at 25 of 30, their survivors answered by proof, figure or argument | 133 | 24 to 27 / 13 to 19 (run 132) |
| testbench runs together on the RTL | < 40 s | 9.3 s (the sign-off's figure) | 135 | 8.2 s (run 129) |
| register bridge serves each request once across two close `vec_rst_n` pulses | once | served again after `reg_ack` in 20,375 of 614,400 cases (`make bridge-double-reset`, a listed miss) | 134 | |
| hand-off views read back, slack against sign-off | within 10 ps | within 0.1 ps in both modes at slow, typical and fast | 130 | |
| timing models against flat timing | within 10 ps, or listed | within 4.9 ps optimistic, nothing listed | 130 | |

## Status

Release 1.4.1 passed the sign-off command, but one of the project's own checks fails on it:
`make bridge-double-reset` finds the register bridge strobing a request a second time after `reg_ack` when
two `vec_rst_n` pulses come close together (run 134). The project's rule is that the block is signed off only
when the sign-off command passes and every own check passes, so release 1.4.1 is not signed off on that item,
which stands in `signoff/pending` until the bridge is fixed. Release 1.4.1 is release 1.4's metal-only build
with a grown testbench. `make signoff` on a clean checkout built the routed block of release 1.3 again from its commit,
found its DEF byte for byte that of release 1.3's sign-off, made the FAIL_MASK change on it, and the sign-off
command passed all 31 of its checks in both modes, `func` and `shift`, at the slow, typical and fast corners,
the `lock`, `frozen` and `goals` items among them. `gatesim` ran the grown testbench on the synthesized and
the final netlists. The project's own checks passed: the scan shift simulation, the four-state reset
simulation, insertion delay and skew, the clock routing rule, utilization, the spare report, the coupling
check, the current density report, the change report and the layout checksum, which found the final DEF
equal to that of release 1.4's sign-off (run 135). The hand-off views are those of release 1.4 and read back
with the sign-off's slacks (run 130), and the kit's extra DRC rules pass on the same layout (run 131). CI
holds the all-layer path of the RTL to the floorplan and scan targets through placement. The pending list
holds one item, `bridge_double_reset`, the failing check above.

Release 1.4.1 adds, with the RTL and the layout unchanged:

- Eight testbench parts at the end of five runs, which catch twelve mutants that six further draws of the
  mutant check found the testbench of release 1.4 missing (runs 132 and 133; verification notes, sections
  Checks from the mutant draws and Mutant draws).
- Jobs of `make mutant-proofs` for the survivors that the ports cannot show, and every survivor of the seven
  draws with its check, proof or reason (run 134; verification notes, section Surviving mutants).
- `make layout-sum`, which holds the final DEF to release 1.4's checksum, and `make bridge-double-reset`
  (below).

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
  `make drc-extra` runs them on the block's GDS in about an hour. They passed on the layout of release 1.4
  (run 131). The density rules were not run, because the block carries no metal fill.
- After the change, the spares left keep registers of the register block and around the compare unit up to
  279.5 um from a full group, against the 150 um that release 1.3 placed them for. The spare report gives the
  figure and holds it to 150 um only before a change.
- Scan tests neither the mask registers nor their write strobe, decode and read-back (about 30 gates and 8
  registers). The interface specification asks the test set-up to clear the mask by `vec_rst_n` and the
  production test to write and read FAIL_MASK.
- The static drop covers the block's own grid from its TopMetal1 pins. The chip grid's drop adds to it.
- Coupling is judged by the router's estimate, which takes a fixed share of each net's wire as coupled and
  ignores the neighbours and the spacing, on nets ahead of set and reset pins and into macros only. No
  sign-off check covers coupling, and `scan_en` is not judged.
- The current density report leaves out data nets, the chip's feed above TopMetal1 and the inside of the
  cells and SRAMs, and shares each tree net's extracted capacitance along it by length.
- Four mutants survive the sign-off's draw, none in the new logic. Two were proved invisible at the ports,
  and the other two change only when `reg_ack` rises after a reset, within the interface specification's
  bound (run 107, [the verification notes](doc/verification.rst), section Surviving mutants).
- Of six further draws, seeds 3 and 4 stay at 25 of 30, one below the bar over all modules (run 133). Of the
  44 further survivors, 12 are caught by the new parts, 18 are proved invisible, 5 are proved invisible only
  under a rule of the register bridge (one access at a time on a held bus) that is itself unproved, 5 show
  only in a `reg_ack` time or access outcome that the specification leaves open, 2 (seed 2: 106, seed 6: 107)
  are undecided, and 2 (seed 3: 7 and 10) rest on an argument that no job has proved.
- With a request held across two `vec_rst_n` pulses less than about 120 ns apart, the register bridge can
  strobe the register file for it a second time after `reg_ack`, against the interface specification,
  sections Register port handshake and Resets. `make bridge-double-reset` finds it on the bridge alone in
  20,375 of 614,400 cases (run 134) and fails. It was found in this release, whose RTL is frozen, so the
  check is a listed miss and the finding is open for the next RTL change. The whole block was not simulated
  in that case.
- The timing models are up to a few ps optimistic in their setup requirements, earliest outputs and
  earliest insertion, within the read-back's tolerance, and give no port requirement for the resets
  ([the integration notes](doc/integration.rst), section Model against flat timing).
- The project's equivalence run proves the placed netlist of the all-layer path in CI. On the netlist of the
  change it gives no answer, as on the final netlists before (run 129; see [the tools notes](tools/README.rst),
  section Equivalence), so that netlist rests on the sign-off command's equivalence checks alone, which prove
  it against the synthesis of the new RTL and against the RTL.
- The GDS and SPEF checksums change with the dates in their headers.

RTL freeze was declared at commit `6536028`. The core of 1962.72 x 1228.50 um follows from 52%
utilization at 1.6:1 on the frozen netlist, the die of 2012.64 x 1258.74 um adds whole sites and rows
around it to make the outline 1.6:1, and the flow settings fix both. Since the freeze, an RTL change
needs a reason from a report, a review or a failing test. The changes of the second review and the
FAIL_MASK function of release 1.4 are the only ones so far.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, then synthesis and the
all-layer flow through detailed placement and the spare cells with equivalence, the floorplan and scan target
check (and its two seen-to-fail cases) and the early sign-off of the constraints. It took 3.8 minutes on 15 cores (`.ci/run` on a clean clone of `774f0b6`, with an empty environment, run 135).

Other targets:

| target | what it does |
| --- | --- |
| `make place` | synthesis and the layout stages of the all-layer path through detailed placement and the spare cells |
| `make clock-tree route eco finish` | the all-layer path's clock tree, routing, its ECO stage and fill |
| `make gds` | the merged GDS of the release, the metal-only change on release 1.3's routed block |
| `make hold-eco` | the hold ECO of the all-layer path on its routed block, with the sign-off's parasitics of that block |
| `make start-layout` | the routed block of release 1.3, built again from its commit and checked against its DEF checksum, the start of the change and of the frozen check |
| `make metal-eco` | the metal-only change of `flow/eco/fail_mask.eco` on the routed block of release 1.3, the release's final stage |
| `make eco-report` | the spares that the change took, by kind and place with the signal of each, the layers whose shapes changed, the wire added, and the spare report of the spares left |
| `make eco-paths` | every path through the change's nets at slow, typical and fast, with the parasitics of the last sign-off run |
| `make metal-eco-fault` | the change stage on a change file that asks for a spare kind that no free spare has, expecting it to stop |
| `make scan-chain-list` | writes the scan chains of release 1.2, which the scan order stage keeps, off the routed block of release 1.3, which has the same chains |
| `make frozen-fault` | the sign-off's frozen check on copies of the final layout with two scan links swapped and with a filler moved, expecting it to fail on logic and on the base layers |
| `make drc-extra` | the kit's extra DRC rules on the block's GDS (about an hour, outside CI) |
| `make checks` | the project's own checks on the routed block (scan shift, four-state reset, insertion delay and skew, clock routing rule, utilization, spare report, coupling, current density, change report) |
| `make check-faults` | each own check, and the flow's query for clock gates across SRAMs, on an input broken on purpose, expecting it to fail |
| `make mutant-proofs` | sequential equivalence or an invariant for each surviving mutant, the reset-phase sweeps of the register bridge and the bench sweeps of two register-file mutants (about an hour of job time, outside CI) |
| `make bridge-double-reset` | the register bridge across two close `vec_rst_n` pulses with a request held, counting requests served again after `reg_ack`; fails on the RTL of release 1.4 (a listed miss) |
| `make layout-sum` | the final DEF against the checksum of release 1.4's sign-off run; part of `make checks` |
| `make cell-report` | the routed block's cells by role, the spares, the spares in use and their own tie cells apart, and its hold cells by the pin that each serves |
| `make spare-report` | the spare cells left by kind and region, their area, the spares that the change used, and each unit's register farthest from a full group of those left |
| `make spare-list` | writes `doc/spare_cells.txt`, every spare cell left with its group, kind and place |
| `make coupling-check` | the nets ahead of reset pins that the router's coupling estimate flags on the routed block, against `flow/coupling_listed.txt` |
| `make em-report` | average current density of the grid at the fast corner and of the clock and control trees, against 80% of the LEF's limits (runs a sign-off power run of its own, about 4 minutes) |
| `make control-net-report` | the reset, scan enable and scan mode trees of the final block: sinks, buffers, depth, the longest chain and the stage that created each buffer |
| `make control-net-report-fault` | the same report on a cut stage DEF, a missing one and a wrong root, expecting it to fail |
| `make signoff` | from a clean checkout, release 1.3's routed block from its commit, the metal-only change, the GDS and the synthesis of the new RTL, then the whole sign-off run and the own checks |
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
- [doc/release_1.4.1.rst](doc/release_1.4.1.rst): the release note of release 1.4.1
- [doc/release_1.4.rst](doc/release_1.4.rst): the release note of release 1.4
- [doc/release_1.3.rst](doc/release_1.3.rst): the release note of release 1.3
- [doc/release_1.2.rst](doc/release_1.2.rst): the release note of release 1.2
- [doc/release_1.1.rst](doc/release_1.1.rst): the release note of release 1.1
- [doc/release_1.0.rst](doc/release_1.0.rst): the release note of release 1.0
- [runs/](runs/): the table of runs and a record of each run that decided something
