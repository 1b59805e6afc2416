Routed trial with wider channels between the SRAMs
==================================================

Run 003 showed that the gaps between facing SRAMs cannot carry the wires that cross them. This trial
repeated the flow from the floorplan with the gap between P0 and P1, and so between C and R, set to
240 um instead of 120, and the gap between T1 and T2 set to 160 um instead of 60, given on the make
command line (``NORTH_PIN_GAP=240 MIDDLE_GAP=160``). It used the netlist of run 001 (``COMPARE_DEPTH``
48, 5,375 ``vec_clk`` sinks, 85 clock gates), because run 002 was not yet synthesized when it started.
The floorplan settings themselves are not changed by this run.

It went through every stage to the final database, with the ECO stage, in about 6 minutes of wall
time: the tree builder takes 66 s, detailed routing 21 s and the ECO's reroute 7 s.

Results
-------

Global routing ended without overflow and detailed routing without violations::

   Total          1944369        353887           18.20%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

After routing, setup and hold missed by a little on the extracted wires. The ECO stage repaired them
on the routed database and rerouted incrementally, again without violations.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed
     - after the ECO stage
   * - setup WNS, TNS (ns), slow
     - +0.126, 0
     - -0.125, -0.354
     - +0.065, 0
   * - hold WNS (ns), slow / fast
     - +0.027 / +0.032
     - -0.036 / -0.062
     - +0.140 / +0.028
   * - overflow (tracks), router violations, antenna violations
     - 0, -, 1
     - -, 0, 0
     - -, 0, 0
   * - cell area (um2), utilization
     -
     -
     - 1,317,976, 57%

Hold cells: 507 delay cells at SRAM inputs, 1,280 buffers in the clock tree stage's repair and 838
in the ECO stage. The timing uses the kit's extraction rules scaled by 1.12 at slow and 0.88 at fast.

Clock tree
----------

The project's clock tree report, on the routed parasitics at slow with the derates::

   insertion delay max    2.437 ns (limit 2.700)
   insertion delay min    2.004 ns
   skew                   0.433 ns (limit 0.600)
   PASS clock_tree_report

.. list-table::
   :header-rows: 1

   * - two-port SRAM
     - read data to register, slack at slow (ns)
     - DOUT registers against the clock pins (ns)
     - clock pin transition at slow (ns)
   * - P0 ``u_prefetch.u_sram_pins``
     - +0.431
     - 0.112
     - 0.043
   * - P1 ``u_prefetch.u_sram_instr``
     - +0.571
     - 0.007
     - 0.045
   * - C ``u_capture.u_sram``
     - +0.255
     - 0.065
     - 0.042

The local skew of P0 is over the 0.1 ns of the plan on the routed wires, though it was balanced to
0.04 ns on the global route. Its read path keeps 0.43 ns, more than the 0.3 ns that the plan designs to.

Not passed or not checked
-------------------------

- The clock routing check fails on 55 pieces. 54 are single-width tapers of 2 to 18 um on Metal4 and
  Metal5, where the router narrows a trunk wire into a buffer pin, and one is 3.4 um of Metal3 just
  beyond the check's 5 um of pin access.
- The floorplan of this trial is not the project's; the block is rerouted once the floorplan settings
  change.
- GDS merge and netlist were written, but no sign-off subset, DRC or LVS was run on them.
