Layouts of release 1.3 with spare cells
=======================================

These layouts put the spare groups of the plan's section Metal-only ECOs and spare cells into the floorplan
of release 1.2, with the same netlist, chains and stages otherwise. Each step was judged at the detailed
placement, with ``make spare-report`` on the placed database, before the routed block was built.

Steps
-----

=====  ==========================================================  =============================================
step   change                                                      result at detailed placement
=====  ==========================================================  =============================================
1      full groups of 2 registers, 2 muxes and 2 inverters on a    83 groups, 1,176 spares, 838 tie cells;
       lattice of 120 um, groups added beyond 135 um; tied pins    59 registers over 150 um from every cell of a
       shared with the design's                                    full group, 3.79% of the cell area
2      each spare group gets its own tie runs                      627 tie cells (336 for spares)
3      full group of 1 register, 1 mux, 1 inverter (24 tied pins,  84 groups, 947 spares, 258 tie cells of their
       three ties), lattice of 115 um, groups added beyond 120 um  own, every register within 140.1 um, 2.89%
=====  ==========================================================  =============================================

Step 1 measured to the farthest cell of each group, as the report does, while the placement aimed at the
group's site. The groups were 40 um wide and two rows high, so a register 135 um from a site lay up to 160 um
from the group's far corner. The tie cell step ran the spare pins together with the design's, and its cuts
across the whole core left 133 tie cells with a single pin. Step 3 lays each group in rows of 24 um, aims
30 um inside the reach and keeps each group's tie runs to itself. A NOR2 with a tied input stands in for the
second inverter, which brings a full group to 24 tied inputs, three tie cells.

The routed block of step 3 first stopped at the control tree stage. The ``scan_en`` tree came out 8 levels
deep, over its limit of 7, because a repeater fell on its longest edge once the spares had moved the
registers. The trees cut at the SRAMs of run 121 then gave 7 levels again, with the limit unchanged.

Sign-off of the working build
-----------------------------

The whole sign-off run on the routed block of step 3, with the trees of run 121, passed 30 checks and
failed only ``record``, whose figures were then recorded. The first run, before the frozen configuration
named the spares, also failed ``frozen``::

   FAIL  frozen       4 of 5 items passed
         fail logic: 89 changes: spare_flags_flop_0 (added), spare_flags_flop_1 (added), ... and 84 more

The ``logic`` item saw the 89 spare registers and none of the spare gates. They are now listed under
``except`` as ``spare_*_flop_*``, with the reason, and the item passes with "frozen.except allows 89
changes". No other item saw the spares: ``structure``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``,
``constrained`` and ``power`` passed with no entry for them. The excepted endpoints rose from 13,150 to 13,328,
the tied inputs of the spare registers.

The scan shift simulation failed at first on "89 scan flops are in no recorded chain". It now takes spare
registers outside the chains when their scan enable is tied low, and ``make spare-scan-enable-fault`` shows it
failing on a spare register moved onto ``scan_en``.

``make spare-report`` on the routed block::

   spare cells 947 in 84 groups, 81 of them full
   spare area 13730 um2 and 258 tie cells of their own 1872 um2, 2.41% of 648425 um2 of placed standard cells
   registers within 150 um of a full group: 6249 of 6249
   PASS spare_report

``make spare-report-fault`` removes the full group nearest the middle of the compare rows and sees the report
fail with 57 registers beyond reach.

Cells and power
---------------

======================================  ==============  ==============
figure                                  run 118 (1.2)   this build
======================================  ==============  ==============
cells besides the spares                27,111          27,190
spare cells / their own tie cells                       947 / 258
clock tree buffers / balancing stages   1,350 / 64      1,448 / 143
tie cells of the design                 291             291
power, typical workload                 40.4 mW         41.4 mW
of it in the clock tree cells, gates    10.5 mW         11.0 mW
spare registers, clock pins included                    0.45 mW
setup at slow                           +0.280 ns       +0.221 ns
======================================  ==============  ==============

The 89 spare registers hang on the ungated leaves of the tap trees. The trees' latest sink moved 53 ps
later, which raised the balancing target and doubled the balancing stages. The power figures and the figures
of run 124 are from the same layout.
