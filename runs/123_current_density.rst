Current density on the grid and the clock and control trees
===========================================================

``make em-report`` sets the average current of every grid shape and of every wire and via of the clock and
control trees against the technology LEF's average current density limits (DCCURRENTDENSITY AVERAGE: Metal1
1 mA/um, Metal2 to Metal5 2 mA/um, Via1 to Via4 0.4 mA a cut, TopVia1 1.4 mA a cut, TopMetal1 15 mA/um). The
kit's own technology LEF gives the same figures. The LEF states no temperature or lifetime for them, and the
block runs hot for fifteen years, so the target is 80% of each limit.

Basis
-----

- Grid. The currents of each resistor of the sign-off's static drop analysis of VDD and VSS, with the
  workload's instance power at the fast corner, fed at the block's TopMetal1 pins. The fast corner (1.32 V,
  -40 C) draws 50.0 mW (37.9 mA a supply) on the workload, against 41.0 mW at typical (1.2 V). On the
  release 1.2 layout the slow corner (1.08 V, 125 C) drew 33.7 mW, of which 0.046 mW leakage, the only term
  that grows with temperature, so the fast corner carries the highest current. ``signoff/batiste_fmt_em.toml`` sets that corner for
  the power run and changes nothing else. A via array takes the sum of its resistors' currents, divided
  among its cuts. The TopVia1 arrays carry 37.9 mA a net, the power over the supply, which confirms that
  the currents were placed in full. Each TopMetal1 strap is held to a bound as if it were fed from one end.
- Trees. For each wire piece and via of ``vec_clk``, ``reg_clk``, both resets, ``scan_en`` and
  ``scan_mode``, the current in one direction is the capacitance downstream of it times 1.32 V times the
  charges per second. Those are half the workload's toggle rate of the net's driver, which gives 117.6 and
  40 MHz on the ungated clock nets and the enable rate behind each clock gate. The control trees are taken at
  no less than 25 MHz, the scan shift clock, although the workload holds them still. The capacitance is the
  slow extraction's wire capacitance (1.12 times nominal, the largest) shared along each net by length, plus
  the fast Liberty's pin capacitance (the largest).

Release 1.3 (the layout of run 126)
-----------------------------------

The worst piece of each layer, with its place in um (``build/em/em_report.rpt`` of run 126):

=========  ===============================================  =================================================================
layer      grid, worst                                      trees, worst
=========  ===============================================  =================================================================
Metal1     31.0%, VDD cell supply pin (1046.59, 525.42)     no tree wire
Via1       1.1%, VDD 12-cut array (460.76, 170.10)          10.0%, ``clknet_1_1__f_clock_tap_compare_net`` (975.84, 523.32)
Metal2     1.4%, VSS via pad (496.31, 166.32)               6.8%, ``clknet_3_2__f_clock_tap_compare_net`` (360.96, 530.88)
Via2       1.1%, VDD 12-cut array (460.76, 170.10)          10.0%, the same compare tap net (975.84, 523.32)
Metal3     0.2%, VSS via pad (496.31, 166.32)               6.3%, ``clknet_3_6__f_clock_tap_compare_net`` (1010.64, 553.56)
Via3       1.1%, VDD 12-cut array (460.76, 170.10)          10.0%, the same compare tap net (975.84, 523.32)
Metal4     0.9%, VSS! of ``u_sram_2`` (1859.43, 302.94)     7.6%, ``clknet_leaf_8_clock_tap_formatter_east_net`` (1484.16, 164.01)
Via4       1.1%, VDD 12-cut array (460.76, 170.10)          7.9%, the same leaf net (1492.80, 164.22)
Metal5     3.1%, VDD strap (1440.35, 284.94)                4.0%, the same leaf net (1484.16, 164.22)
TopVia1    2.2%, VDD 5-cut array (1821.56, 284.94)          no tree wire
TopMetal1  2.7%, VDD strap at x 1367.96, fed at one end     no tree wire
=========  ===============================================  =================================================================

Every figure lies under the target, so neither the grid nor the routing rules changed. The highest is a
Metal1 piece inside a cell's own supply pin, held to Metal1's least width of 0.16 um; the rails alone reach
14.6%. On the trees the worst is a single-cut via on a ``vec_clk`` net of the compare tap, and with every
clock gate held open it stays at 10.0%. The report gives the place of each figure.

``make em-report-fault`` breaks one input at a time and sees the report fail on each (on the layout of run 126)::

   FAIL em_report: 248 items over 80% of the limit, worst 310.1% on Metal1 at VDD cell supply pin ...
   FAIL em_report: 278 items over 80% of the limit, worst 625.9% on Metal3 at clknet_3_6__f_clock_tap_compare_net ...
   FAIL em_report: build/em_power/ir/VSS.current.csv:893: no VSS via between Metal1 and Metal2 within 3.0 um ...

The first has Metal1's limit divided by ten, the second Metal3's divided by a hundred, and the third a
supply list without the VSS via arrays.

Not covered: data nets, the chip's TopVia2 and TopMetal2 feed, the inside of the cells and the SRAMs beyond
their supply pin shapes, and a piece-by-piece extraction of the tree wires. The limits are DC averages, and
the clock currents get no credit for flowing in both directions. On the release 1.2 layout, which the report
was first written on, the worst figures were 31.1% on the grid and 8.7% on the trees.
