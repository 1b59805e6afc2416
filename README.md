# batiste-fmt

batiste-fmt is the match-loop vector formatter of an 8-channel tester pin-electronics ASIC. It takes a
stream of 64-bit test vectors, runs them through a sequencer with counted loops, repeats, branches and
match loops, formats each pin's drive edges from one of 64 timing sets with per-pin deskew, and checks the
comparator strobes that come back. It is one flat hardened block on IHP SG13G2, with eight SRAM macros, on
a 117.6 MHz vector clock and a 40 MHz register clock, built for the long-life grade.

![routed block](runs/batiste_fmt_routed.png)

## Targets and results

The figures come from run 104: `make signoff` on a clean checkout of commit `f86362a`, built from
the RTL frozen at `6536028`, which gave SIGNOFF PASS and passed every own check. The run column names
another run where a figure comes from there. Run records are in [runs/](runs/).

| target | limit | measured | run |
| --- | --- | --- | --- |
| vector clock at slow (1.08 V, 125 C) with OCV and aging derates, setup | 8.5 ns, slack >= 0 | +0.359 ns | 104 |
| hold, functional, at slow / typical / fast | >= 0 | +0.278 / +0.170 / +0.085 ns | 104 |
| scan shift mode at 40 ns, setup / hold | >= 0 | +27.0 / +0.085 ns | 104 |
| register clock, asynchronous | 25 ns | met (all clocks in the slack items) | 104 |
| insertion delay to every flop and SRAM clock pin, slow, derated | <= 2.7 ns | 1.896 to 2.221 ns | 104 (own check) |
| clock skew | <= 0.6 ns | 0.324 ns (own check), 0.214 ns (sign-off) | 104 |
| transition, data / clock nets | 1.0 / 0.5 ns | no pin over (19 of 19 electrical items) | 104 |
| clock nets above the leaf buffers on Metal4 and Metal5 at double width and spacing | every piece, pin access aside | 0 pieces off the rule | 104 (own check) |
| static IR drop per rail | <= 3% | 0.04% (the block's grid, fed at its TopMetal1 pins) | 104 |
| strobe to first dependent edge code | <= 7 cycles | 5 cycles | 104 (bench) |
| sustained throughput through loops, repeats and match exits | 1 vector per cycle | 1.000 | 104 (bench) |
| outline, 1.6:1 at 52% utilization | fixed at RTL freeze | core 1962.72 x 1228.50 um, die 2012.64 x 1281.42 um, 51.93% | 006 |
| instances | about 30,000 | 17,442 after synthesis, 30,443 placed after the tree and repair | 104 |
| `COMPARE_DEPTH` and supported round trip | 32 to 64 | 64, round trip up to 58 cycles | 002 |
| placed setup slack, slow, functional | within 5% of the period | +0.551 ns | 006 |
| DRC (kit's main rules) and LVS | clean | 0 markers, LVS clean | 104 |
| line and branch coverage | >= 90% | 99.0% and 99.1% | 104 |
| mutants caught, all / control logic | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 104 |
| power on the sustained workload, typical | | 44.0 mW | 104 |

## Status

The block is signed off. `make signoff` on a clean checkout of `f86362a` rebuilt every stage to the GDS,
the sign-off command passed all 30 of its checks in both modes, `func` and `shift`, at the slow, typical
and fast corners, and the project's own scan shift simulation, four-state reset simulation, insertion
delay and skew check, clock routing check and utilization passed (run 104). CI also holds the placed
block to the floorplan and scan targets. The pending list is empty.

What was not run, or stays short of the plan:

- The kit's extra DRC rules and its density rules were not run on the final GDS, as at a release of
  over 10,000 cells. The extra rules passed on the earlier block of run 101.
- The static drop covers the block's own grid from its TopMetal1 pins. The chip grid's drop adds to it.
- Hold padding takes about 1,100 buffers (run 009) against the plan's budget of 500 to 800, most of them
  on scan links whose neighbours sit on different clock branches. Ordering the chains by clock leaf after
  the tree has not been tried.
- Two mutants survive that no port can show, with the reasons in
  [doc/verification.rst](doc/verification.rst).

RTL freeze was declared at commit `6536028`. The outline that 52% utilization at 1.6:1 gives from the
frozen netlist is a core of 1962.72 x 1228.50 um inside a die of 2012.64 x 1281.42 um. Since the freeze,
an RTL change needs a reason from a report, a review or a failing test.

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
| `make check-faults` | each own check on an input broken on purpose, expecting it to fail |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration, in `build/handoff/` |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run and the own checks |

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow scripts' IHP platform under
`$FLOW_HOME` (for its technology LEF and extraction rules), KLayout, Verilator and the installed `signoff`
command, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and which of them runs each step are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the pipeline, floorplan, clocking and the derived
  sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and reset outcomes
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each
- [doc/verification.rst](doc/verification.rst): the testbench, coverage and mutants
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided something
