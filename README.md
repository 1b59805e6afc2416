# batiste-fmt

batiste-fmt is the match-loop vector formatter of an 8-channel tester pin-electronics ASIC. It takes a
stream of 64-bit test vectors, runs them through a sequencer with counted loops, repeats, branches and
match loops, formats each pin's drive edges from one of 64 timing sets with per-pin deskew, and checks the
comparator strobes that come back. It is one flat hardened block on IHP SG13G2, with eight SRAM macros, on
a 125 MHz vector clock and a 40 MHz register clock, built for the long-life grade.

![routed block](runs/batiste_fmt_routed.png)

## Release 2.1

Release 2.1 is commit `a16c69f`, signed off there (run 160); later commits change only documents and run
records. It mends three faults of the sequencer that showed at the ports, and it is a new layout of the mended
RTL at 8.0 ns with the flow, floorplan, outline, pins and port budgets of release 2.0:

- MATCH_TIMEOUT and LAST_MATCH take a match loop's result when the loop ends. The vector after the body can wait
  for room in the in-flight queue, and a STOP in that time lost the result.
- A MATCH_BEGIN whose remaining vectors are already in the prefetch's read queue issues at once. A fill transfer
  at one particular edge cost it an idle cycle.
- START and FLUSH in one write empty the prefetch, the vector kept from the last run included. The new run
  issued that vector first.

Each fault has a part of the testbench that fails on the RTL of release 2.0.1 and passes on release 2.1's, at
`COMPARE_DEPTH` 64 and 32 (run 155). The interface specification gains the rules that these mends restore,
corrects its deskew range and closes eleven more open points with the figures that verification needs. Two own
checks now cover their whole targets: the clock routing check takes a piece as a way into a pin only near one
pin (run 156), and insertion delay and skew are checked on `reg_clk` as well as `vec_clk`. The decision loop,
which the mends touch, keeps +0.287 ns of setup at 8.0 ns (+0.295 ns in release 2.0.1) and +0.787 ns at 8.5 ns
(+0.795 ns), in the sign-off's timing at slow (run 157). The [release note](doc/release_2.1.rst) gives what
changed and what is signed off.

Earlier releases, each buildable from its commit:

- Release 2.0.1, commit `ec3e531`: the block of release 2.0 with every bench run at 8.0 ns, the bridge's bound of
  `reg_clk` shown on both sides, and the signal nets in the current density report
  ([release note](doc/release_2.0.1.rst)).
- Release 2.0, commit `95db349`: the 125 MHz grade, a full layout of the RTL of release 1.5 with the vector
  clock at 8.0 ns and the outline, pins and port budgets of release 1.5 ([release note](doc/release_2.0.rst)).
- Release 1.5, commit `2aba6eb`: the register bridge serves each access once when resets meet it, a second
  metal-only change through 30 spares on release 1.4's block ([release note](doc/release_1.5.rst)).
- Release 1.4.1, commit `774f0b6`: a grown testbench and mutant proofs, with the layout of release 1.4
  ([release note](doc/release_1.4.1.rst)).
- Release 1.4, commit `778d0c3`: the register FAIL_MASK, a metal-only change through 63 spares on release
  1.3's block ([release note](doc/release_1.4.rst)).
- Release 1.3, commit `4d21afe`, with spare cells; release 1.2, commit `2121572`; release 1.1, commit
  `2a5ca14`; release 1.0, commit `21379d7` (release notes in [doc/](doc/)).

## Targets and results

The figures come from run 160: `make signoff` on a clean checkout of `a16c69f` with an empty home folder, which
built the block from the RTL, gave SIGNOFF PASS and passed every own check. Its block is byte for byte that of
run 157 (DEF SHA-256 `30ebc512...`), where the timing at 8.5 ns, the decision loop and the path classes were
measured; run 158 is the hand-off and the kit's extra DRC rules on the same layout, and run 159 the further
mutant draws. The last column gives release 2.0.1 (runs 148, 153 and 156) where the figure changed.

| target | limit | measured | run | release 2.0.1 |
| --- | --- | --- | --- | --- |
| vector clock at slow (1.08 V, 125 C) with OCV and aging derates, setup | 8.0 ns, slack >= 0, aim +0.100 ns | +0.211 ns, on the prefetch SRAM's read data; the decision loop +0.287 ns | 160, 157 | +0.242 ns; +0.295 ns |
| the same layout with the vector clock at 8.5 ns, setup / hold; the decision loop | as at 8.0 ns | +0.711 / +0.046 ns; +0.787 ns | 157 | +0.742 / +0.045 ns; +0.795 ns |
| goal `period_vec_clk_ns` | <= 8.0 | 8.0 | 160 | |
| hold, functional, at slow / typical / fast | >= +0.035 ns | +0.181 / +0.109 / +0.046 ns | 160 | +0.190 / +0.103 / +0.045 ns |
| scan shift mode at 40 ns, setup / hold | >= 0 | +27.3 / +0.046 ns | 160 | +27.4 / +0.045 ns |
| register clock, asynchronous | 25 ns | met (all clocks in the slack items) | 160 | |
| reset recovery at slow / removal at fast | >= 0 | +3.589 / +0.291 ns | 160 | +4.585 / +0.272 ns |
| insertion delay to every flop and SRAM clock pin, slow, derated | <= 2.7 ns | `vec_clk` 1.580 to 2.029 ns, `reg_clk` 0.856 to 0.924 ns | 160 (own check) | `vec_clk` 1.562 to 2.055 ns; `reg_clk` not checked |
| clock skew | <= 0.6 ns | `vec_clk` 0.449 ns, `reg_clk` 0.068 ns (own check) | 160 | 0.494 ns; `reg_clk` not checked |
| registers on port paths against the mean clock arrival | sign-off's rule | within 76 ps | 160 | 65 ps |
| transition, data / clock nets | 1.0 / 0.5 ns | no pin over (19 of 19 electrical items) | 160 | |
| clock nets above the leaf buffers on Metal4 and Metal5 at double width and spacing | every piece, pin access aside | 0 pieces off the rule on 1,380 nets; a piece counts as pin access only near one pin | 160 (own check) | 0 pieces, by a check that let long pieces between two pins pass |
| static IR drop per rail | <= 3% | 0.05% (the block's grid, fed at its TopMetal1 pins) | 160 | 0.04% |
| current density, grid / clock and control trees / signal nets, fast corner | <= 80% of the technology LEF's average limits | 25.7% / 11.0% / 2.0% at worst | 160 (own report) | 30.8% / 9.7% / 3.4% |
| nets ahead of reset pins that coupling could flip, router's estimate | none, or listed with a reason | 1 flagged, listed (top net of the `vec_clk` reset tree, 0.69) | 160 (own check) | 0.66 |
| frozen against the routed block of release 1.3, built again in the run | ports, pins, pin order, outline kept | kept | 160 | |
| spare cells | every register within 150 um of a full group | 1,156 in 103 groups with 315 tie cells, none used; 141.4 um at worst | 160 (own report) | 1,090 in 97 groups, 141.5 um |
| strobe to first dependent edge code | <= 7 cycles | 5 cycles | 160 (bench) | |
| sustained throughput through loops, repeats and match exits | 1 vector per cycle | 1.000 | 160 (bench) | |
| outline (die), 1.6:1 | fixed at RTL freeze, at most 2,579,040 um2 | 2012.64 x 1258.74 um (1.5989:1), 2,533,390 um2, around the frozen core of 1962.72 x 1228.50 um | 160 (goals) | |
| utilization, placed cells but fillers, and the SRAMs, over the core | 52% at RTL freeze | 58.2% on the routed block, spares included | 160 (own check) | 58.1% |
| instances | about 30,000; <= 29,000 placed besides the spares | 18,036 after synthesis, 27,767 placed besides the spares and their 315 tie cells | 160 | 17,971, 27,569 |
| power on the sustained workload at 8.0 ns, typical | <= 46.0 mW | 44.3 mW (44.32), 12.6 mW of it in the clock | 160 | 44.13 mW, 12.4 mW |
| DRC (kit's main rules), LVS and antenna | clean | 0 markers, LVS clean, 0 antenna violations | 160 | |
| DRC, kit's extra rules | clean | 0 markers (`make drc-extra`, 862 rules, on the same GDS) | 158 | |
| line and branch coverage | >= 99.0% | 99.4% and 99.3% (99.363% and 99.344%), no line newly uncovered | 160 | 99.359% and 99.336% |
| mutants caught in the sign-off's draw, all / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20, survivors 1, 2, 12 and 105 as in release 2.0.1 | 160 | |
| the six further draws (seeds 1 to 6), all / control logic | 26 of 30 / 14 of 20 each | 28, 29, 24, 25, 28, 28 of 30 / 17, 15, 19, 19, 19, 16 of 20; seeds 3 and 4 below, every survivor answered | 159 | 28, 29, 25, 25, 28, 28 / 17, 15, 19, 19, 19, 17 |
| testbench runs together on the RTL, every run at 8.0 ns | < 40 s | 9.1 s (the sign-off's figure) | 160 | 9.6 s |
| the same twelve runs at 8.5 ns | pass | 12 of 12, `test=cross_reset` with 26 of 26 clock phases placed | 160 | |
| the new parts of the bench at `COMPARE_DEPTH` 64 and 32 | fail on release 2.0.1's RTL, pass on release 2.1's | each part fails on `35fff52` and passes on the mended RTL at both depths | 155 | |
| register bridge serves each request once across resets, `vec_clk` at 8.0 and 8.5 ns | once, never after `reg_ack` | 0 faults in 1,981,448 cases at each period; `reg_ack` at most 13.0 / 14.0 `reg_clk` cycles after the later release (limit 24) | 160 | |
| the bridge's rules with `reg_clk` just above / below two `vec_clk` periods, 8.0 and 8.5 ns | met above the interface specification's bound | 0 faults at 16.5 / 17.5 ns; at 15.5 / 16.5 ns 108 / 180 requests answered with no access, as the specification predicts | 150 | |
| other bridge jobs and the reset-phase sweeps, 37 at each period | expected outcome | 35 of 37 at 8.0 ns, 34 of 37 at 8.5 ns; the bus rule at the real periods undecided and `reg_cleared_free` no difference at both, `reg_view_meta` no difference at 8.5 ns; the two jobs added for the synchronizer's second stage give their outcomes at both | 150, 154, 159 | |
| bus rule of the bridge by ratio, `vec_clk` at 8.0 and 8.5 ns | proved | proved at both | 142 | |
| hand-off views read back, slack against sign-off | within 10 ps | within 0.1 ps in both modes at slow, typical and fast | 158 | |
| timing models against flat timing | within 10 ps, or listed | within 4.0 ps optimistic, nothing listed | 158 | 3.9 ps |

## Status

The block is signed off as release 2.1 (run 160). `make signoff` on a clean checkout of `a16c69f` with an empty
home folder built the layout from the RTL and, beside it, release 1.3's routed block from its commit for the
frozen check, and the sign-off command passed all 31 of its checks in both modes, `func` and `shift`, at the
slow, typical and fast corners, with the `lock` (limits only), `frozen`, `goals` and `record` items among them.
The `record` item compares with the figures recorded for release 2.0, within its tolerances. `gatesim` ran the
testbench on the synthesized and the final netlists. The project's own checks passed: the scan shift
simulation, the four-state reset simulation, insertion delay and skew of `vec_clk` and of `reg_clk`, the clock
routing rule, utilization, the spare report, the coupling check, the current density report with the signal
nets, the bridge check at both periods and the check that the block is release 2.1's byte for byte (DEF
SHA-256 `30ebc512...`, in `flow/eco/release_2.1.sha256`). The hand-off views read back with the sign-off's
slacks (run 158), and the kit's extra DRC rules found no marker on the same layout (run 158). The pending list is
empty.

Release 2.1 adds:

- The three sequencer mends with a part of the bench for each (run 155), the interface specification's new and
  corrected rules, and the layout of the mended RTL (run 157).
- The clock routing check with pin access near one pin only, and its pin-to-pin fault cases (run 156), insertion
  delay and skew of `reg_clk` in `make checks`, the coupling check's control made to tolerate the nets that its
  own wire flags, and `make coupling-control-fault`.
- The six further mutant draws on the RTL of release 2.1, with a proof for the one survivor that no earlier job
  answered (run 159).

Release 2.0.1 adds, on the same block:

- `test=cross_reset` at 8.0 ns with `reg_clk` moved to each case's phase, so every run works at the design's
  period with no period of its own, and the bench passes again at 8.5 ns (run 149). Each changed part and the
  phase placement were seen to fail.
- `make bridge-reg-bound` for finding F3: the bridge's rules with `reg_clk` on either side of its lower bound at
  both grades, and `make bridge-proofs`, every other bridge job and reset-phase sweep at 8.0 and 8.5 ns (run 150).
  The interface specification now gives the reason for the bound.
- The six further mutant draws on the RTL of release 2.0, with `test=held_start` and `test=dropped_request` in
  `test=reg_reset` for two new survivors and every survivor answered (verification notes, section Surviving
  mutants, run 151), and `busy_window_sweep` reaching its mutant's window at 8.0 ns (run 154).
- The signal nets in the current density report (run 152) and `make layout-sum`.

Release 2.0 adds, at the same outline, pins, pin order and port budgets:

- The vector clock at 8.0 ns from one variable of the functional SDC, the gap of the RTL measured by path class
  at the clock tree (run 141), the plan's section The 125 MHz grade with each class's budget and measure, and
  its review (design review, section Review of the 125 MHz grade, four findings, one high, all answered in the
  specification and the plan).
- SRAM hold delay cells kept off the decision loop, and the two-port SRAMs clocked one stage ahead of their read
  registers (run 143).
- Every pin placed from a list written from release 1.3's block, spares kept in place after their stage, T0 off
  the core's west edge by a passage of rows, each clock root held on the line of its port, and the hold ECO's
  new nets repaired for the limits (run 144).
- FAIL_MASK and the bridge registers in the scan chains, which are stitched afresh, and the spares placed again
  with every register within 150 um of a full group.
- The bridge check and the bus rule proof by ratio at both periods (run 142), and `make path-classes`, the worst
  path of each class stage by stage.

What was not run, or stays short of the plan:

- The kit's extra DRC rules are not part of the sign-off run, as at a release of over 10,000 cells.
  `make drc-extra` runs them on the block's GDS in about an hour (run 158). The density rules were not run,
  because the block carries no metal fill.
- `test=double_reset_read` catches the bridge fault it was added for (on release 1.4's bridge) at 8.5 ns only;
  at 8.0 ns none of its four pulse spacings opens that window. The bridge of release 1.5 has no such window, and
  `test=double_reset_flush` and the bridge check catch the double service at both periods (run 149).
- The lower bound of `reg_clk` is exact, not conservative: it is two `vec_clk` periods less the host's delay
  after the `reg_clk` edge, so a host that moves its pins at the edge finds it at 16 and 17 ns. Below 25 ns the
  bridge's bound of 24 `reg_clk` cycles to `reg_ack` is not judged, and `make bridge-reg-bound` is not among the
  project checks, since the specification promises the port's rules at 25 ns only (run 150).
- The round-trip bounds of the pin electronics are counted in cycles, so in time they are 6% shorter at 8.0 ns
  (464 ns for full rate, 2,000 ns at most); the chip's loop must meet them (design review, finding F2).
- Skew is 0.449 ns of the 0.6 ns allowed, with the two-port SRAMs clocked ahead of their registers.
- An acknowledge already on its way when `vec_rst_n` asserts still reaches the port, up to two `reg_clk` edges
  after the assertion, for an access that the pulse then clears; the interface specification states it.
- The bridge check and the proofs run on the bridge alone, with models of the host and of the register file.
  The register file's answer within five `vec_clk` cycles, which the models take, is assumed.
- The static drop covers the block's own grid from its TopMetal1 pins. The chip grid's drop adds to it.
- Coupling is judged by the router's estimate, which takes a fixed share of each net's wire as coupled and
  ignores the neighbours and the spacing, on nets ahead of set and reset pins and into macros only. No
  sign-off check covers coupling, and `scan_en` is not judged.
- The current density report judges average current only, since the technology LEF gives no RMS or peak
  limits. It leaves out the chip's feed above TopMetal1 and the inside of the cells and SRAMs, shares each
  net's extracted capacitance along it by length, and takes the signal nets at the workload's activity without
  glitches; with every signal net charged at every `vec_clk` cycle the worst would be 15.8% (run 160). The
  workload toggles the eight `scan_in` ports at random with scan off, which adds a little to the power figure.
- Four mutants survive the sign-off's draw, as in release 2.0.1. Two (1 and 105) are proved invisible at the
  ports. Survivors 2 and 12 change only when `reg_ack` rises after a reset, which the interface specification
  bounds from above only ([the verification notes](doc/verification.rst), section Surviving mutants).
- Seeds 3 and 4 of the six further draws stay below the bar of 26, at 24 and 25 of 30. Seed 3 lost one to
  survivor 19, which the job `seq_ring_head_match` proves invisible. Of the 33 survivors on the RTL of release
  2.1, 31 are those of release 2.0.1 with the same answers, and the two new ones are proved invisible; 2 (seed 3:
  7 and 10) rest on an argument: the proof for seed 3: 10 (`entry8_clock`) gave no answer in 3,600 s (runs 151
  and 159).
- The bench runs at `COMPARE_DEPTH` 64 in the sign-off and in CI. `COMPARE_DEPTH=32 tests/run_bench.sh` builds it
  at 32, where the three parts of release 2.1 pass, `test=workload` and `test=round_trip` fail because they
  expect full rate at a round trip of 40, and `test=registers` stops on `too few beats owed at the START`,
  which was not looked into (run 155).
- The bounds in cycles that the interface specification gives for a transfer to its issue, START to the first
  vector, events to the registers, DESKEW changes and the fall of `reg_ack` have no check of their own.
- The presence check of MATCH_BEGIN counts a vector whose SRAM read was issued in the cycle before, with the
  head the only other vector in the read queue, although that vector reaches the head one cycle late. A
  MATCH_BEGIN can then issue with its second following vector one idle cycle behind the first. That vector was
  transferred within the last three cycles, which the bench takes as the latency of fill. This was found by
  reading the prefetch and the sequencer; no run shows it.
- The bus rule of the register bridge, which five mutant proofs assume, is proved with the clocks modelled by
  ratio at both periods; at the real periods the proof gave no answer at either period (runs 136 and 150).
  `make bridge-proofs` therefore fails, as do `reg_cleared_free` at both periods and `reg_view_meta` at 8.5 ns,
  whose bounded searches find no difference in 60 steps; their mutants stay survivors with a reason.
- The timing models are up to 4.0 ps optimistic in their setup requirements, earliest outputs and earliest
  insertion, within the read-back's tolerance, and give no port requirement for the resets
  ([the integration notes](doc/integration.rst), section Model against flat timing).
- The project's equivalence run proves the placed netlist of the flow in CI. It was not run on the final
  netlist of releases 2.0 to 2.1; on the final netlists of earlier layouts it gave no answer, because the clock stage
  splits the clock gates into copies (see [the tools notes](tools/README.rst), section Equivalence). The final
  netlist rests on the sign-off command's equivalence checks, which pass.
- The GDS and SPEF checksums change with the dates in their headers.
- The final DEF holds 1,377 nets with neither pins nor wires, left behind by the repair stages (1,314 in release
  2.0.1). They connect nothing, and LVS is clean. The flow does not yet remove them.

RTL freeze was declared at commit `6536028`. The core of 1962.72 x 1228.50 um follows from 52%
utilization at 1.6:1 on the frozen netlist, the die of 2012.64 x 1258.74 um adds whole sites and rows
around it to make the outline 1.6:1, and the flow settings fix both. Since the freeze, an RTL change
needs a reason from a report, a review or a failing test. The changes of the second review, the
FAIL_MASK function of release 1.4, the register bridge fix of release 1.5 and the sequencer mends of release 2.1
are the only ones so far; release 2.0 changes no RTL.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks and the bridge check
`make bridge-double-reset` at both `vec_clk` periods, then synthesis and the flow through detailed placement and
the spare cells at 8.0 ns with equivalence, the floorplan and scan target check (and its two seen-to-fail cases)
and the early sign-off of the constraints. It took 5.4 minutes on 15 cores (`.ci/run` on a clean clone of
`a16c69f`, with an empty environment, run 160).

Other targets:

| target | what it does |
| --- | --- |
| `make place` | synthesis and the layout stages through detailed placement and the spare cells |
| `make clock-tree route eco finish` | the clock tree and the post-tree repair, routing, the routing ECO and fill |
| `make signoff-eco hold-eco` | the sign-off ECO, and the hold ECO on the sign-off's parasitics of the routed block, the final stage |
| `make gds` | the merged GDS of the final block |
| `make path-classes` | the worst setup path of each path class at slow, stage by stage with both clock arrivals (`PATH_STAGE`, `PATH_PARASITICS`) |
| `make start-layout` | the routed block of release 1.3, built again from its commit and checked against its DEF checksum, the start of the frozen check |
| `make pin-list` | writes `flow/pins_1.3.txt`, every signal pin of release 1.3's block, which the pin stage places |
| `make frozen-fault` | the sign-off's frozen check on copies of the final layout with one pin moved and with the die a row taller, expecting it to fail on pins and on the outline |
| `make drc-extra` | the kit's extra DRC rules on the block's GDS (about an hour, outside CI) |
| `make checks` | the project's own checks on the routed block (scan shift, four-state reset, insertion delay and skew of both clocks, clock routing rule, utilization, spare report, coupling, current density, bridge check, release 2.1's DEF checksum) |
| `make check-faults` | each own check, the flow's query for clock gates across SRAMs and the start's and release's checksums, on an input broken on purpose, expecting it to fail |
| `make layout-sum` | the final DEF against release 2.1's SHA-256, so that every build of the release commit is seen to give the released block byte for byte; `make release-sum` writes that checksum from a build |
| `make mutant-proofs` | sequential equivalence or an invariant for each surviving mutant, the reset-phase sweeps of the register bridge and the bench sweeps of two register-file mutants (about an hour of job time, outside CI) |
| `make bus-rule-proofs` | the register bridge's bus rule with the clocks by ratio, on the RTL, with a free host and on the survivor that it takes, and the job that must fail on it, with `vec_clk` at 8.0 ns and at 8.5 ns (about 2 minutes, outside CI) |
| `make bridge-double-reset` | the register bridge alone across `vec_rst_n` and `reg_rst_n` pulses in ten sweeps, against the interface specification, section Resets meeting a request, once with `vec_clk` at 8.0 ns and once at 8.5 ns (about a minute); `make bridge-double-reset-fault` runs it on the bridge of release 1.4, expecting it to fail at both periods |
| `make bridge-reg-bound` | the bridge check's sweeps with `reg_clk` just above and just below two `vec_clk` periods at each grade (16.5 / 15.5 ns at 8.0 ns, 17.5 / 16.5 ns at 8.5 ns), passing when the rules hold above and break below (about 3 minutes, outside CI and the checks); `make bridge-reg-bound-fault` runs it on bridges with a synchronizer one stage deeper |
| `make bridge-proofs` | every other bridge job and reset-phase sweep of the mutant proofs at 8.0 and 8.5 ns, failing unless each gives its expected outcome at both (about 50 minutes on four threads, outside CI) |
| `make cell-report` | the routed block's cells by role, the spares and their own tie cells apart, and its hold cells by the pin that each serves |
| `make spare-report` | the spare cells by kind and region, their area, and each unit's register farthest from a full group |
| `make spare-list` | writes `doc/spare_cells.txt`, every spare cell with its group, kind and place |
| `make coupling-check` | the nets ahead of reset pins that the router's coupling estimate flags on the routed block, against `flow/coupling_listed.txt` |
| `make em-report` | average current density of the grid at the fast corner, of the clock and control trees and of every signal net, against 80% of the LEF's limits (runs a sign-off power run of its own, about 4 minutes) |
| `make control-net-report` | the reset, scan enable and scan mode trees of the final block: sinks, buffers, depth, the longest chain and the stage that created each buffer |
| `make control-net-report-fault` | the same report on a cut stage DEF, a missing one and a wrong root, expecting it to fail |
| `make signoff` | from a clean checkout, the layout from the RTL, its GDS and synthesis, release 1.3's routed block from its commit, then the whole sign-off run and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration at the slow, typical and fast corners, with their sizes and checksums, in `build/handoff/` |
| `make handoff-check` | reads the views back as the chip will, compares the slacks with a sign-off slack run and each timing model with flat timing of the block |
| `make handoff-check-fault` | the read-back on a cut SPEF, on a Liberty of the wrong corner and on a model written without the derates, expecting it to fail |

A timing run of the 117.6 MHz grade on the same layout is
`VEC_PERIOD=8.5 signoff run signoff/batiste_fmt.toml --only slack --out build/signoff_8p5`.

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
- [doc/release_2.1.rst](doc/release_2.1.rst): the release note of release 2.1
- [doc/release_2.0.1.rst](doc/release_2.0.1.rst): the release note of release 2.0.1
- [doc/release_2.0.rst](doc/release_2.0.rst): the release note of release 2.0
- [doc/release_1.5.rst](doc/release_1.5.rst): the release note of release 1.5
- [doc/release_1.4.1.rst](doc/release_1.4.1.rst): the release note of release 1.4.1
- [doc/release_1.4.rst](doc/release_1.4.rst): the release note of release 1.4
- [doc/release_1.3.rst](doc/release_1.3.rst): the release note of release 1.3
- [doc/release_1.2.rst](doc/release_1.2.rst): the release note of release 1.2
- [doc/release_1.1.rst](doc/release_1.1.rst): the release note of release 1.1
- [doc/release_1.0.rst](doc/release_1.0.rst): the release note of release 1.0
- [runs/](runs/): the table of runs and a record of each run that decided something
