Clock trunk rule met by gate copies kept to one band
====================================================

This run took the placement of run 008 (RTL at ``6536028``) through the clock tree, routing, the ECO
stages and the GDS with ``make gds``, in a build folder of its own. The clock routing check now passes
with no piece left, where the block of run 008 had 100 pieces (262 um).

Cause
-----

Most of the tapers of run 008 lay on the trunk nets of clock gate copies. The tree stage grouped the
registers of each gate by halving their spread, and nothing kept a group of 8 on one side of an SRAM. A
group could hold registers above and below the capture SRAM, or above and below a formatter SRAM, so
its trunk net ran round the SRAM end, along the edge, and past the TopMetal1 via columns there. The two
worst nets of run 008 are of this kind:

.. list-table::
   :header-rows: 1

   * - net
     - gate buffer at (um)
     - leaf buffer across the SRAM at (um)
   * - ``clock_gate_buffer_clock_gate_copy_u_compare_g_entry__56___u_gate_u_cell_2_net``
     - (362, 883), above C
     - (263, 490), below C
   * - ``clock_gate_buffer_clock_gate_copy_u_compare_g_entry__61___u_gate_u_cell_7_net``
     - (1164, 852), above R
     - (1199, 637), below R

Fix
---

The top and bottom edges of the eight SRAMs now cut the core into horizontal bands. The registers of a
clock gate are sorted into these bands first, and only then halved into groups of at most 8. No gate copy
drives registers in two bands, so no trunk net below the gates has to go round an SRAM. This makes
107 more gate copies (774) but 131 fewer trunk nets, and trunk wire on Metal4 and Metal5 fell from
179 mm to 76 mm.

The sign-off ECO then repaired setup to +0.056 ns, but its hold repair (269 buffers) and the reroute
after it left -0.059 ns at slow on the extracted block. The stage now repairs setup with a margin of
0.2 ns, and ends at +0.117 ns. The other stages keep 0.05 ns. The two gates in ``SPLIT_CLOCK_GATES``
no longer drive leaves across an SRAM and are left as they are, as the stage reports.

The check on the final block::

   violations             0 pieces, 0.0 um in all, longest first
   PASS clock_route_check

Attempts
--------

Each attempt was built from the same placement and judged with the check on its own final block.

.. list-table::
   :header-rows: 1

   * - attempt
     - pieces
     - um
   * - run 008
     - 100
     - 262
   * - tree cells moved 20 um off the SRAM edges and 3 um off the TopMetal1 straps, then legalized
     - 239
     - 860
   * - the same, legalized against temporary blockages with all other cells fixed (detailed route only)
     - 519
     - 1,445
   * - gate copy groups kept to one side of C and of R
     - 15
     - 18
   * - the same for all eight SRAMs
     - 36
     - 160
   * - the same, with gate copies moved 15 um off the SRAM edges
     - 27
     - 81
   * - one side of C and R, with gate copies moved 15 um off the SRAM edges
     - 22
     - 73
   * - groups kept to one band of C (above, beside, below)
     - 5
     - 22
   * - groups kept to one band between the edges of all eight SRAMs
     - 0
     - 0

Moving the clock buffers away from the SRAMs and the straps did not help. A plain legalization put
most of them back (1,203 of 1,492 were still in the bands after the tree stage), and a legalization of
the tree cells alone made their wires longer. Single runs differ by about a factor of two, so the counts
between 5 and 40 say little on their own.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - this run
   * - clock routing check
     - 100 pieces, 262 um
     - 0 pieces
   * - trunk nets, trunk wire on Metal4 and Metal5
     - 2,235, 179 mm
     - 2,104, 76 mm
   * - setup WNS at slow, hold WNS at slow and fast, in the flow (ns)
     - +0.031, +0.248, +0.019
     - +0.117, +0.255, +0.073
   * - ``vec_clk`` insertion delay at slow (ns), skew
     - 1.940 to 2.379, 0.439
     - 1.896 to 2.221, 0.324
   * - ``reg_clk`` insertion delay at slow (ns)
     - 0.885 to 1.015
     - 0.870 to 1.000
   * - clock gate copies
     - 667
     - 774
   * - hold buffers from the repair stages
     - 1,831
     - 1,083
   * - cell area without fill
     - 1,423,325 um2
     - 1,403,147 um2
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

All five project checks pass on the final block (scan shift, reset, utilization, clock tree report and
clock routing).

Not checked
-----------

- The sign-off was not run on this block. Its slack, electrical, clocks and parasitics items, DRC and LVS
  are still to be run.
- Equivalence of the final netlist with the RTL was not run.
- The flow reports setup at the slow corner only. Setup at fast was not read separately.
- The fault cases of the checks were not run again.
