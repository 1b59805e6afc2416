Sign-off ECO on the routed block
================================

This run adds a stage after the finish, ``flow/signoff_eco.tcl``, which takes the routed and filled
block of run 007 (``15_final``) to ``16_signoff_eco``. It was built with ``make signoff-eco gds`` on
the stages of run 007, and checked with the project checks, their fault cases and the sign-off's
slack, electrical, clocks and parasitics items, which all passed (parasitics 3 of 3). The stages
from the clock tree on were then built again from ``9_detail_place`` and gave the same DEF and netlist.
The sign-off now reads ``build/flow/route/16_signoff_eco.def``.

Hold gap between the flow and the sign-off
------------------------------------------

The sign-off found hold misses on six scan data pins at the fast corner, in both modes, where the
flow reported +0.036 ns::

   hold/func/fast_1p32V_m40C fail -0.064205 ns (at least 0), u_compare.g_entry[59].stored[15]$_DFF_PN0_/Q
   to u_compare.g_entry[35].stored[15]$_DFF_PN0_/SCD; 6 of 13904 endpoints miss, by 0.1819 ns in all

The same path in the flow read +0.117 ns. Derates, case analysis and reconvergence pessimism were
alike in both reports (0.046 and 0.056 ns of credit). The difference lay in the clock of the capture
register, which the sign-off had 0.32 ns later. Most of it was one net, the gated clock of
``g_entry[35]``:

.. list-table::
   :header-rows: 1

   * - ``clock_gate_buffer_..._g_entry__35___u_gate_u_cell_3_net``
     - flow
     - sign-off
   * - resistance in the SPEF (ohm)
     - 633
     - 3,557
   * - delay to ``clkbuf_leaf_1``, fast corner (ns)
     - 0.163
     - 0.445

The capacitance of the net was the same in both. The platform's RC settings, which every stage
sources, set the cut layers to 2 ohm (Via1 to Via4), a tenth of the technology LEF's 20 ohm, and the
extraction takes the layer values from the database. The sign-off sets the LEF's values before it
extracts. Extracted again with 20 ohm cuts, the net read 3,171 ohm. The trunk nets climb to Metal4 and
Metal5 at every pin, so they carry many vias and gain the most.

The net itself was the second cause. Two of its four leaf buffers lie below the capture SRAM and two
above it. The trunk rule holds the net to Metal4 and Metal5, which cannot cross the SRAM, so the
router took it round the west end of the SRAM, about a millimetre. ``g_entry[51]`` had the same shape.

Fix
---

The stage does the following:

- It restores the LEF's cut resistance before every extraction, so that its own timing follows the
  sign-off. On ``15_final`` the flow then read -0.110 ns of hold at fast, against the sign-off's
  -0.064, and a clock skew of 0.664 ns in the clock tree report.
- The far leaves of the two gate copies get a copy of the gate of their own, with its driver and
  buffer, clocked from the nearest ungated leaf buffer below the SRAM (29 and 41 um away). The gates
  are listed in ``SPLIT_CLOCK_GATES``.
- It repairs limits, setup and hold on the extracted block, then limits again. The SRAM data input
  ``u_capture.u_sram.u_macro/A_DIN[16]`` (0.853 ns against the pin's Liberty limit of 0.595 ns) was
  driven by a ``sg13g2_buf_1`` hold buffer 300 um away. That buffer came from the hold repair of the
  ECO stage, which runs after its limit repair, so nothing repaired it. The flow's own limit report
  showed it. A second ``repair_design`` after the hold repair resizes such a driver.
- Changed cells are legalized around locked ones, every net on a new, resized or moved cell loses its
  wire, and the block is routed again incrementally and filled.

Both detailed routes ended with 0 violations and the antenna check with 0. The hold repair took 599
buffers for 13 endpoints, because with the slow and fast corners in one session the flow reads fast
hold 0.02 to 0.04 ns worse than the sign-off. The cell area grew by 4,674 um2 (0.3%).

The ECO is timed in the functional mode only. The shift mode differs in case analysis and clock
periods, and the sign-off found the same misses and the same fixes in both.

Clock routing
-------------

The clock routing check counted 179 pieces (318 um) on ``15_final``. Each attempt was judged with the
check on its own database:

.. list-table::
   :header-rows: 1

   * - attempt
     - pieces
     - um
   * - ``15_final``
     - 179
     - 318
   * - ECO without the gate splits, 1,217 nets rerouted
     - 81
     - 183
   * - wires of all 2,229 trunk nets destroyed and routed again
     - 215
     - 369
   * - this run, with the gate splits
     - 100
     - 262
   * - wires of the 27 failing trunk nets of this run destroyed and routed again
     - 98
     - 295

The reroute of the signal nets around the ECO cells moved many tapers, but none of the attempts came
near zero. Rerouting the failing nets alone only moved their tapers, to the corners of the replay SRAM
at x = 1,106 um. The longest pieces are now on the gate copy of ``g_entry[56]`` at the south-west
corner of the capture SRAM (35.7 um) and on ``g_entry[61]`` along the west edge of the replay SRAM.
Moving the clock buffers whose pins sit against the SRAM edges was not tried. The check still fails::

   FAIL clock_route_check: 100 wire pieces break the trunk rule, worst
   clock_gate_buffer_clock_gate_copy_u_compare_g_entry__56___u_gate_u_cell_2_net Metal4 at (178.93, 589.26) um: 35.70 um at single width

Results
-------

Sign-off figures are worst slack per mode and corner from the sign-off's slack item, on ``15_final``
and on ``16_signoff_eco``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, func slow, typical, fast (ns)
     - +0.203, +2.848, +3.293
     - +0.201, +2.838, +3.287
   * - setup, shift slow, typical, fast (ns)
     - +26.933, +28.121, +28.760
     - +26.935, +28.123, +28.761
   * - hold, func slow, typical, fast (ns)
     - +0.173, +0.025, -0.064
     - +0.274, +0.129, +0.030
   * - hold, shift slow, typical, fast (ns)
     - +0.173, +0.025, -0.064
     - +0.274, +0.129, +0.030
   * - slew, ``A_DIN[16]`` at slow, typical (ns)
     - 0.853, 0.499 (fail)
     - pass, all 19 electrical items
   * - sign-off items passed: slack, electrical, clocks
     - 37 of 39, 15 of 19, 16 of 16
     - 39 of 39, 19 of 19, 16 of 16
   * - sign-off clock skew (ns), clock pin slew at typical (ps)
     - 0.585, 116
     - 0.392, 124
   * - flow setup WNS at slow, hold WNS at fast (ns)
     - +0.057, +0.036
     - +0.031, +0.019
   * - ``vec_clk`` insertion delay at slow (ns), skew, in the clock tree report
     - 1.870 to 2.262, 0.391
     - 1.940 to 2.379, 0.439
   * - clock routing check
     - 179 pieces, 318 um
     - 100 pieces, 262 um
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The ``before`` figures of the flow and the clock tree report were taken with the platform's cut
resistance. Read with the LEF's, the same block had a skew of 0.664 ns, over the limit of 0.6.

Open
----

- The clock routing check fails with 100 pieces. The other four project checks pass, and every fault
  case still fails for its own reason.
- The sign-off was run on the slack, electrical, clocks and parasitics items only. Routing, antenna,
  DRC, LVS and the rest were not run on this block. The whole sign-off of ``15_final`` failed LVS
  with 531 opens and 18 shorts, which this stage does not address.
- The stages before this one still extract with the platform's cut resistance, so their reports
  remain optimistic for hold at fast. The repair stages could take the same setting.
- The two split gates are named by hand. A tree stage that keeps each gate copy on one side of the
  SRAMs would make the list unnecessary.
