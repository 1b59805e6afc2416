Layouts of release 1.3 with spare cells
=======================================

These layouts put the spare groups of the plan's section Metal-only ECOs and spare cells into the floorplan
of release 1.2, with the same netlist, chains and stages otherwise. Each step was judged at the placement,
with ``make spare-report`` on the placed database and the placed timing report, before the routed block was
built. Release 1.2's placement has a setup slack of +0.498 ns there.

Steps
-----

=====  ===========================================================  ====================================================
step   change                                                       at the placement
=====  ===========================================================  ====================================================
1      spare stage after the scan stitching, before the detailed    83 groups, 1,176 spares, 838 tie cells; 59 registers
       placement; full groups of 2 registers, 2 muxes and 2         over 150 um from every cell of a full group, 3.79%
       inverters on a lattice of 120 um; spare pins tied with the   of the cell area
       design's
2      each spare group gets its own tie runs                       627 tie cells (336 for spares)
3      full group of 1 register, 1 mux, 1 inverter (24 tied pins,   84 groups, 947 spares, every register within 140 um,
       three ties), lattice of 115 um, groups added beyond 120 um   2.89%; setup +0.406 ns
4      each site moved by up to 24 um to the freest window,         81 groups, 914 spares; setup +0.439 ns
       keeping the registers that no other site reaches
5      spare stage after the detailed placement, with every cell    setup +0.498 ns, the placement of release 1.2
       of the design locked, and tie cells made by the stage
6      groups added where legalization left a register beyond       104 groups (101 full), 1,167 spares, 318 tie cells,
       142 um, up to three rounds                                   every register within 142.0 um, 2.96%
=====  ===========================================================  ====================================================

Step 1 measured to the farthest cell of each group, as the report does, while the placement aimed at the
group's site. The groups were 40 um wide and two rows high, so a register 135 um from a site lay up to 160 um
from the group's far corner. The tie cell step ran the spare pins together with the design's, and its cuts
across the whole core left 133 tie cells with a single pin. Step 3 laid each group in rows of 24 um, aimed
30 um inside the reach and kept each group's tie runs to itself. A NOR2 with a tied input stands in for the
second inverter, which brings a full group to 24 tied inputs, three tie cells.

Step 3 cost 92 ps of placed setup. Both placements reached +0.599 ns in the repair's estimate, so the loss
came in legalization, where each group, dropped onto packed cells, pushed them aside: the total displacement
rose from 82,321 to 89,333 um. Moving the sites to free room (step 4) won back 33 ps, and moving them without
the check on the registers that only one site reaches had added up to 30 groups. Step 5 gives the design the
exact places of its detailed placement, so its placed timing is that of release 1.2 to the picosecond, and
only the spares and their tie cells take free sites. Its first run hung every spare reset pin on the reset
root net, whose 89 new loads read -13.99 ns of recovery in the placed report. Each spare reset pin now takes
the nearest net of the reset tree, which the control tree stage builds again anyway. With the design locked,
legalization spreads a group over free sites (37 um of width and height together in the median group, up to
88 um), and two registers lay at 151 um. Step 6 adds a full group where a register is beyond 142 um after
legalization, 8 um inside the reach for the moves of the later stages, and legalizes only the new cells.

The routed block of step 6 then failed the own clock check with a skew of 0.662 ns, over 0.6. The balancing
stage had set its target at 2.182 ns, against 1.882 ns in release 1.2, and every register came out at up to
2.356 ns while the timing-set SRAM clock pins stayed at 1.694 ns. The target had come from the clock pin of
``u_formatter.u_sram_1``, the one sink with no balancing stage above it, which read 2.1 ns or more on the first
global route and 1.625 ns once its net was routed again. The SRAM clock pins under the taps now set no target
and take no stage, while the two-port SRAM branches keep balancing their registers to their pins. The target
is then 1.839 ns, set by a register, and the skew 0.488 ns. The balancing stages rose from 82 to 244, because
the latest register now lies inside a tap's tree and its neighbours take their stages one subtree at a time,
and setup at slow fell to +0.106 ns: the stages in the decision tap's tree delayed the sequencer's registers,
which launch the worst paths into the compare rows. Since the SRAM pins lead the registers by 0.3 ns and more
and set the skew, the window was widened:

======  ======  ==========  ============  ========
window  stages  setup, ns   skew, ns      power
======  ======  ==========  ============  ========
0.08    244     +0.106      0.488         41.9 mW
0.15    103     +0.219      0.371         41.3 mW
0.2     37      +0.272      0.371         41.0 mW
======  ======  ==========  ============  ========

The release takes 0.2 ns. Run 124 signed off the layout at 0.15 ns as a first release candidate.

The routed block of step 3 first stopped at the control tree stage. The ``scan_en`` tree came out 8 levels
deep, over its limit of 7, because a repeater fell on its longest edge once the spares had moved the
registers. The trees cut at the SRAMs of run 121 gave 7 levels again, with the limit unchanged. The top net
of each control tree is now named after its place (``control_tree_vec_reset_top_net``), so the coupling list
holds from layout to layout.

Sign-off of the working builds
------------------------------

The whole sign-off run on the routed block of step 3 first failed ``frozen``, before the configuration named
the spares::

   FAIL  frozen       4 of 5 items passed
         fail logic: 89 changes: spare_flags_flop_0 (added), spare_flags_flop_1 (added), ... and 84 more

The ``logic`` item sees the spare registers and none of the spare gates. They are listed under ``except`` as
``spare_*_flop_*``, with the reason, and the item then passed. No other item saw the spares: ``structure``,
``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``constrained`` and ``power`` passed with no entry for them. The
excepted endpoints rose by twice the spare registers, their tied data and scan inputs.

The scan shift simulation failed at first on "89 scan flops are in no recorded chain". It now takes spare
registers outside the chains when their scan enable is tied low, and ``make spare-scan-enable-fault`` shows it
failing on a spare register moved onto ``scan_en``. The hand-off read-back failed on 947 warnings from the
open outputs of the spares, which its parasitics check looked up as nets. It now passes over outputs that
drive no net.

Placement and routing of the final layout, step 6 with the balancing of 0.2 ns, against release 1.2:

=======================================  ==============  ==============
figure                                   run 118 (1.2)   final
=======================================  ==============  ==============
placed setup slack, slow                 +0.498 ns       +0.498 ns
global route, edges over capacity        11              2
global route, Metal2 to Metal5 usage     21.69%          21.27%
die area above 100% of routing supply    0.7%            0.5%
cells besides the spares                 27,111          27,088
spare cells / their own tie cells                        1,167 / 318
clock tree buffers                       1,350           1,322
=======================================  ==============  ==============

The routing figures improve with the control trees cut at the SRAMs (run 121) more than they suffer from the
spares' tie nets. The whole sign-off run on the final working build gave SIGNOFF PASS, with the figures
recorded (``--record``), and every own check passed. Run 126 gives the sign-off figures of the same layout,
built again from a clean checkout.
