First routed block on the project floorplan
===========================================

This run took the placement of run 002 (``COMPARE_DEPTH`` 64, floorplan as committed, with 120 um
between C and R and 60 um between T1 and T2) through every stage to the final database, with the
ECO stage, and wrote the GDS and the layout picture ``runs/batiste_fmt_routed.png``, which ``make
picture`` draws from the final DEF. The command was ``make finish gds picture FINISH_FROM=14_eco``;
it took 10.5 minutes, of which detailed routing 5 and the ECO's reroute 1.5.

Global routing
--------------

Run 003 showed that any cut of routing capacity overflows the two narrow gaps. With the layer
adjustments at zero, global routing ends without overflow, though 2.2% of the die is above what the
router expects to fill::

   Total          2307985        442361           19.17%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (950.4, 316.8) (979.2, 345.6) um: 135% of what detailed routing can fill

Detailed routing needed 19 passes, from 3,957 violations down to none, in 302 s. Run 004 routed the
wider floorplan in 21 s, so the adjustments go back up once the floorplan widens the gaps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed
     - after the ECO stage
   * - setup WNS, TNS (ns), slow
     - -0.234, -0.511
     - -0.320, -3.980
     - +0.076, 0
   * - hold WNS (ns), slow / fast
     - +0.037 / +0.010
     - +0.051 / -0.035
     - +0.192 / +0.058
   * - overflow, router violations, antenna violations
     - 0, -, 0
     - -, 0, 0
     - -, 0, 0
   * - slew, capacitance and fanout violations
     -
     -
     - 0
   * - cell area (um2), utilization
     - 1,408,407, 58%
     -
     - 1,411,865, 59%

The routed block missed setup by 0.32 ns and hold at fast by 35 ps on extracted wires. A first ECO
pass without design repair (in ``build/flow/route_zero``) met timing but left 42 slew and capacitance
violations, where long routes in the crowded channels load small drivers (two timing-set SRAM outputs
among them, at 0.28 pF against 0.06). The ECO stage now repairs those first, and this run ended with
none, rerouted without violations. Hold took 552 delay cells at SRAM inputs, 1,955
buffers in the clock tree stage's repair and 1,229 in the ECO stage.

Clock tree
----------

The project's clock tree report on the final parasitics::

   sinks                  6134 flop and 11 SRAM clock pins
   insertion delay max    2.289 ns (limit 2.700)
   insertion delay min    1.975 ns
   skew                   0.314 ns (limit 0.600)
   PASS clock_tree_report

``reg_clk`` spans 1.078 to 1.145 ns. The read paths of the two-port SRAMs keep +0.572 (P0), +0.573
(P1) and +0.471 ns (C) at slow. Their clock pins see 0.043 to 0.048 ns of transition. The DOUT
registers of P0 and P1 lie within 0.014 ns of the clock pins, those of C within 0.188 ns, later than
the pins, which the 0.1 ns of the plan does not allow although it adds to the read path's slack.

Not passed or not checked
-------------------------

- The clock routing check fails on 350 pieces (650 um in all). In the crowded gap between C and R the
  router left gated compare trees on Metal2 and Metal3 for up to 23 um; on the wider floorplan of run
  004 only tapers into pins remained.
- The DOUT registers of C miss the 0.1 ns of local skew.
- No sign-off subset, DRC or LVS was run on the GDS or the netlist. Figures rest on the flow's own
  extraction, scaled as the sign-off scales it.
