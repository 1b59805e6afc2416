# batiste-fmt

batiste-fmt is the match-loop vector formatter of an 8-channel tester pin-electronics ASIC. It takes a
stream of 64-bit test vectors, runs them through a sequencer with counted loops, repeats, branches and
match loops, formats each pin's drive edges from one of 64 timing sets with per-pin deskew, and checks the
comparator strobes that come back. It is one flat hardened block on IHP SG13G2, with eight SRAM macros, on
a 117.6 MHz vector clock and a 40 MHz register clock, built for the long-life grade.

![routed block](runs/batiste_fmt_routed.png)

## Targets and results

The figures come from run 106: `make signoff` on a clean checkout of commit `2572885`, whose RTL was
last changed at `09a56f5` for the second design review, which gave SIGNOFF PASS and passed every own
check. The run column names
another run where a figure comes from there. Run records are in [runs/](runs/).

| target | limit | measured | run |
| --- | --- | --- | --- |
| vector clock at slow (1.08 V, 125 C) with OCV and aging derates, setup | 8.5 ns, slack >= 0 | +0.400 ns | 106 |
| hold, functional, at slow / typical / fast | >= 0 | +0.235 / +0.141 / +0.067 ns | 106 |
| scan shift mode at 40 ns, setup / hold | >= 0 | +26.8 / +0.067 ns | 106 |
| register clock, asynchronous | 25 ns | met (all clocks in the slack items) | 106 |
| insertion delay to every flop and SRAM clock pin, slow, derated | <= 2.7 ns | 1.873 to 2.197 ns | 106 (own check) |
| clock skew | <= 0.6 ns | 0.324 ns (own check), 0.320 ns (sign-off) | 106 |
| transition, data / clock nets | 1.0 / 0.5 ns | no pin over (19 of 19 electrical items) | 106 |
| clock nets above the leaf buffers on Metal4 and Metal5 at double width and spacing | every piece, pin access aside | 0 pieces off the rule | 106 (own check) |
| static IR drop per rail | <= 3% | 0.05% (the block's grid, fed at its TopMetal1 pins) | 106 |
| strobe to first dependent edge code | <= 7 cycles | 5 cycles | 106 (bench) |
| sustained throughput through loops, repeats and match exits | 1 vector per cycle | 1.000 | 106 (bench) |
| outline, 1.6:1 at 52% utilization | fixed at RTL freeze | core 1962.72 x 1228.50 um, die 2012.64 x 1281.42 um, held by the floorplan check (52.09% with the changed RTL) | 106 |
| instances | about 30,000 | 17,732 after synthesis, 31,254 placed after the tree and repair | 106 |
| `COMPARE_DEPTH` and supported round trip | 32 to 64 | 64, full rate up to a round trip of 58 cycles, stalls up to 250 | 002, 106 (bench) |
| placed setup slack, slow, functional | within 5% of the period | +0.551 ns | 006 |
| DRC (kit's main rules) and LVS | clean | 0 markers, LVS clean | 106 |
| line and branch coverage | >= 90% | 99.1% and 99.1% | 106 |
| mutants caught, all / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | 106 |
| power on the sustained workload, typical | | 47.1 mW (17.0 mW in the clock) | 106 |

## Status

The block is signed off. `make signoff` on a clean checkout of `2572885` rebuilt every stage to the GDS,
the sign-off command passed all 30 of its checks in both modes, `func` and `shift`, at the slow, typical
and fast corners, and the project's own scan shift simulation, four-state reset simulation, insertion
delay and skew check, clock routing check and utilization passed (run 106). CI also holds the placed
block to the floorplan and scan targets. The pending list is empty.

A second design review after the first sign-off (run 104) raised six cases (R11 to R16 in
[doc/design_review.rst](doc/design_review.rst)). Three failed on the frozen RTL and were fixed: the drain
after a `vec_clk` reset now covers a round trip of up to 250 cycles, each reset reaches the other clock
domain only as a synchronous clear, and a match loop may be followed by the closing HALT alone. The other
three were settled by the interface specification and now have directed tests. The rebuild also showed that
the floorplan had followed the grown netlist out of the frozen outline, and that the tree builder could
leave a weak buffer at the root of a tap's tree. Both are fixed (run 105).

What was not run, or stays short of the plan:

- The kit's extra DRC rules are not part of the sign-off run, as at a release of over 10,000 cells.
  They were run once on the GDS of run 106, with `extra_rules = true` in a copy of the configuration
  outside the repository (`signoff run ... --only drc`, 2,516 s), and passed. The density rules were not
  run, because the block carries no metal fill.
- The static drop covers the block's own grid from its TopMetal1 pins. The chip grid's drop adds to it.
- SRAM input hold takes 534 delay cells, within the plan's budget of 500 to 800, but the global hold
  repair adds about 1,560 buffers more (run 106), many of them on scan links whose neighbours sit on
  different clock branches. Ordering the chains by clock leaf after the tree has not been tried.
- Four mutants survive that no port can show, with the reasons in
  [doc/verification.rst](doc/verification.rst). The reasons were worked out, not measured.
- The 203 buf_16 above the clock leaves cost about 3 mW of clock power against run 104.
- The project's equivalence run proves the placed netlist in CI. On the final netlist, with the clock
  gate copies of the clock stage, it gives no answer (see [tools/README.rst](tools/README.rst)), so that
  netlist rests on the sign-off command's equivalence check alone.

RTL freeze was declared at commit `6536028`. The outline that 52% utilization at 1.6:1 gives from the
frozen netlist is a core of 1962.72 x 1228.50 um inside a die of 2012.64 x 1281.42 um, and the flow
settings fix it. Since the freeze, an RTL change needs a reason from a report, a review or a failing test.
The changes of the second review are the only ones so far.

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, then synthesis and the
flow through detailed placement with equivalence, the floorplan and scan target check (and its
seen-to-fail case) and the early sign-off of the constraints. It takes about five minutes on 15 cores.

Other targets:

| target | what it does |
| --- | --- |
| `make place` | synthesis and the layout stages through detailed placement |
| `make clock-tree route eco finish gds` | the clock tree, routing, the ECO stage, fill and the merged GDS |
| `make checks` | the project's own checks on the routed block (scan shift, four-state reset, insertion delay and skew, clock routing rule, utilization) |
| `make check-faults` | each own check, and the flow's query for clock gates across SRAMs, on an input broken on purpose, expecting it to fail |
| `make mutant-proofs` | sequential equivalence of each surviving mutant against the RTL, and the reset-phase sweeps of the register bridge (minutes, outside CI) |
| `make cell-report` | the routed block's cells by role, and its hold cells by the pin that each serves |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration, with their sizes and checksums, in `build/handoff/` |
| `make handoff-check` | reads the views back as the chip will and compares the slacks with a sign-off slack run |
| `make handoff-check-fault` | the read-back on a cut SPEF and on a Liberty of the wrong corner, expecting it to fail |

Each stage reruns when the content of one of its sources changes, not its date, through checksum files
under `build/stamps`.

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow scripts' IHP platform under
`$FLOW_HOME` (for its technology LEF, extraction rules and the cell Liberty that the sign-off reads),
OpenROAD, KLayout, Verilator and the installed `signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and which of them runs each step are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the pipeline, floorplan, clocking and the derived
  sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and reset outcomes
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each
- [doc/verification.rst](doc/verification.rst): the testbench, coverage and mutants
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided something
