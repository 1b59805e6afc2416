Routed block on the wide channels, with clock gate copies
=========================================================

This run took the RTL at ``6536028`` through placement, the clock tree, routing, the ECO stage and
the finish to the GDS with ``make place gds``, on the floorplan of run 006. Detailed placement now also
buffers every switching port, which left +0.427 ns of setup at placement instead of +0.551. From the
synthesized netlist to the GDS the flow took about 5 minutes, with one ECO round.

Clock routing
-------------

The first routes on this floorplan were much worse for the trunk rule than the wide trial of run 004::

   violations             2351 pieces, 4923.7 um in all, longest first
     clock_gate_buffer_u_compare_g_entry__62___u_gate_u_cell Metal2 at (893.28, 601.86) um: 203.28 um off the trunk layers

The trunk nets of the compare entries ran for up to 200 um on Metal2 and Metal3 along the east edge of
C. Each compare entry has one clock gate, and its registers are spread over most of the compare rows
and the decision channel, above and below C. The placer had packed all 64 entry gates into about 200
by 200 um below the channel between C and R. So 64 gated trees, each some 1,000 um of trunk wire,
covered the same area, and most of them crossed the channel, which the hard blockages now keep
free of buffers. The router ran out of room for double width and spacing and fell back to the lower
layers.

The tree stage now splits every clock gate into copies with the same enables, one for each group of
at most 8 registers that lie together, and places each copy in the middle of its group. The 768 gates
then hang on one tree with the ungated registers, and trunk wire off the trunk layers fell from about
5,100 um to under 900 um, most of it within pin reach.

The router's own options did not help. On the global route of the wide trial, where 51 pieces were
left, we routed the trunk nets again with each option:

.. list-table::
   :header-rows: 1

   * - detailed route of the wide trial
     - pieces
     - um
   * - as the flow routes it
     - 51
     - 126
   * - ``set_routing_auto_taper -all_clocks -enable`` or ``-disable``
     - 51
     - 126
   * - trunk nets as ``-first_nets``
     - 51
     - 126
   * - trunk nets as ``-first_nets``, with ``-no_timing``
     - 46
     - 116
   * - ``-spread_off_track``
     - 38
     - 109
   * - Metal4 and Metal5 kept 1 um off every SRAM edge
     - 48
     - 108

The router does not keep ``-disable`` (DRT-9932). It reports the rest as wire that could not keep its
rule away from pins (DRT-9919). The tapers sit where the trunk wire runs along a die edge, an SRAM edge
or a column of power vias, and in the channels where buffers had been placed. Two of them were fixed
where the buffers sit: each root buffer now has its input pin straight in front of its port, which
removed the tapers of 14.5 um at ``vec_clk`` and 21.8 um at ``reg_clk``. Keeping the fill pins 10 um
away from ``vec_clk`` did not remove its taper, because the trunk ran along the die edge to the root
buffer's input pin.

.. list-table::
   :header-rows: 1

   * - clock tree, on the detailed route
     - pieces
     - um
     - trunk on Metal2, Metal3 (um)
   * - one gate per enable, no Metal2 or Metal3 cut in global routing
     - 2,444
     - 4,894
     -
   * - one gate per enable
     - 2,351
     - 4,924
     - 2,589, 2,560
   * - a copy of each gate on the far side of C and R
     - 840
     - 2,416
     - 279, 2,429
   * - those gates moved to the middle of their registers
     - 199 to 486
     - 383 to 1,432
     - 148 to 165, 643 to 1,816
   * - a copy for every 8 registers
     - 219
     - 403
     - 175, 699
   * - with the root buffers in front of the ports, after the ECO stage
     - 225
     - 561
     - all within pin reach
   * - this run, after the ECO stage
     - 179
     - 318
     - 143, 702

The range in the fourth row is two placements of the same scripts, so single runs differ by a factor
of two. The check still fails on this run::

   FAIL clock_route_check: 179 wire pieces break the trunk rule, worst
   clock_gate_buffer_clock_gate_copy_u_compare_g_entry__19___u_gate_u_cell_3_net Metal4 at (161.09, 672.00) um: 13.02 um at single width

Of the 179 pieces, 134 are tapers at single width (88 of them under 2 um, two over 10 um), 19 are
off the trunk layers and 26 are vias down to Metal2 or Metal3. They lie along the west edge of C and
the TopMetal1 via column at x = 161 um beside it, on the west edge of R, and at the top of the channel
between C and R. None is the router's way into a pin, so the check's pin reach stays at 5 um.

Hold cells
----------

Run 005 took 3,736 hold cells. They go to four kinds of endpoint:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold cells in this run
     - cause
   * - scan data inputs (``SCD``)
     - 736
     - neighbours in a chain on different branches of the tree, at fast
   * - SRAM inputs
     - 380 (559 delay cells in all)
     - 0.6 to 1.0 ns of hold at slow (finding R8), padded to 0.1 ns
   * - output ports
     - 282
     - output hold counted from the mean clock arrival
   * - register data inputs and the logic before them
     - 307
     - short paths between registers

The repair aimed at 0.05 ns on top of the SDC's 0.05 ns of hold uncertainty, which already equals the
sign-off's. At the fast corner the scan links sit between 0.05 and 0.1 ns of hold slack, so that
margin pulled 400 of them into the repair. ``HOLD_MARGIN`` is now 0.02 ns. Together with the tree of
this run the count fell from 3,736 to 1,811 (559 at SRAM inputs and 751 in the timing repair stage,
481 in the ECO stage), still well over the 500 to 800 that the plan budgets. The margin alone saved
about 380 cells on one placement and tree of the earlier kind (1,826 general hold buffers at 0.05 ns, 1,450 at 0.02 ns). The scan links are the largest share. Ordering each chain by the leaves of the clock tree
after the tree is built, rather than by location alone, would remove most of them and was not done.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - this run
   * - setup WNS, TNS at slow (ns)
     - +0.076, 0
     - +0.057, 0
   * - hold WNS at slow, fast (ns)
     - +0.192, +0.058
     - +0.225, +0.036
   * - global routing overflow (tracks)
     - 0
     - 22 over the cut capacity, none over the real one
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - ``vec_clk`` insertion delay at slow (ns), skew
     - 1.975 to 2.289, 0.314
     - 1.870 to 2.262, 0.391
   * - ``reg_clk`` insertion delay at slow (ns)
     - 1.078 to 1.145
     - 0.872 to 1.001
   * - DOUT registers of C against its clock pins (ns)
     - 0.188
     - 0.014
   * - standard cells, clock gates
     -
     - 30,875, 768
   * - cell area without fill, utilization
     -
     - 671,564 um2, 58.8%
   * - hold cells
     - 3,736
     - 1,811
   * - clock routing check
     - 350 pieces, 650 um
     - 179 pieces, 318 um

The decision cycle and the read paths of the two-port SRAMs at slow, from the final block:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - ``u_sequencer.v_word[5]`` to ``u_sequencer.v_word[47]``, decision cycle, worst path
     - +0.057
   * - ``u_sequencer.v_word[5]`` to ``u_sequencer.v_word[61]``
     - +0.058
   * - ``u_prefetch.u_sram_pins.u_macro/B_DOUT[15]`` to ``u_prefetch.d_word[15]``, P0
     - +0.556
   * - ``u_prefetch.u_sram_instr.u_macro/B_DOUT[16]`` to ``u_prefetch.d_word[48]``, P1
     - +0.560
   * - ``u_capture.u_sram.u_macro/B_DOUT[0]`` to ``u_capture.dout[0]``, C
     - +0.566

The DOUT registers lie within 0.011 ns (P0, P1) and 0.014 ns (C) of their SRAM's clock pins. Those of
C sit behind clock gates, which now hang on the SRAM's branch, so finding R7 is met.

Global routing reports 9 tracks over the adjusted capacity on 8 gcell edges at the top of the channel
between C and R, all with free tracks in fact::

   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

With no Metal2 and Metal3 cut the count is 0, but the trunk rule then broke on 484 pieces, 166 of them
off the trunk layers, so the cut of 0.2 on Metal2 and 0.1 on Metal3 stays.

Sign-off timing
---------------

We ran ``signoff run signoff/batiste_fmt.toml --only slack,electrical,clocks -j 4`` on the final DEF
(about 5.5 minutes). The clocks pass, with 1.89 ns of latency, 0.585 ns of skew and 116 ps of clock
pin slew. Setup passes with more slack than the flow sees, and hold at the fast corner fails on scan
links of the compare queue::

   fail hold/func/fast_1p32V_m40C: -0.064205 ns (at least 0), u_compare.g_entry[59].stored[15]$_DFF_PN0_/Q
        to u_compare.g_entry[35].stored[15]$_DFF_PN0_/SCD; 6 of 13904 endpoints miss, by 0.1819 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_capture.u_sram.u_macro/A_DIN[16] 0.853 ns (at most 0.5952)

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup WNS at slow (ns)
     - +0.057
     - +0.203
   * - hold WNS at fast (ns)
     - +0.036
     - -0.064 (6 endpoints, all scan data pins)
   * - hold WNS at typical (ns)
     -
     - +0.025
   * - slew and capacitance violations
     - 0
     - 1, an SRAM data input

On the block before this one, whose new nets still shared their names with instances, the sign-off
read 1,001 SPEF nodes as pins of missing instances and saw setup at -0.054 ns where the flow saw
+0.052. With the names apart, setup passes at sign-off. The hold gap of about 0.1 ns at fast on scan
links between two gated branches is not explained yet. That run also showed 243 scan enable pins over
the slew limit and 34 ports without a buffer, which this run cured.

Not passed or not checked
-------------------------

- ``make clock-route-check`` fails, as above.
- The hold cells stay over the plan's budget.
- Hold at the fast corner fails at sign-off on 6 scan data pins, by up to 0.064 ns, and one SRAM
  data input breaks its slew limit there, though the flow sees neither.
- Equivalence of the final netlist with the RTL ends without an answer, because the checker finds the
  667 gate copies without a partner.
- DRC, LVS and the rest of the sign-off were not run on this block.
