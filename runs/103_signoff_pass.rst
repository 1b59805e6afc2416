Whole sign-off after the sign-off ECO
=====================================

The third whole run of the sign-off command took the block of run 008 (RTL ``6536028``, the
``16_signoff_eco`` database and its GDS) with no other job writing the layout files. It ran for 17
minutes with ``signoff run signoff/batiste_fmt.toml -j 14 --record``, and wrote ``runs/signoff.csv``.

::

   PASS  lock, design, size, structure, placement, bench, grid, antenna, crossings, parasitics,
         electrical, corners, slack, macros, coverage, equiv, rtl, exceptions, clocks, constrained,
         power, sdc, gatesim, mutants, ir, routing, lvs, drc, goals
   N/A   frozen, rebuilt, levels, faults, record (17 figures written)
   SIGNOFF PASS batiste_fmt: 29 passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 102 (block of run 007)
     - run 103 (block of run 008)
   * - setup slack, func, slow / typ / fast (ns)
     - +0.203 / +2.848 / +3.293
     - +0.201 / +2.838 / +3.287
   * - hold slack, func, slow / typ / fast (ns)
     - +0.173 / +0.025 / -0.064
     - +0.274 / +0.129 / +0.030
   * - hold slack, shift, fast (ns)
     - -0.064
     - +0.030
   * - electrical items
     - 15 of 19
     - 19 of 19
   * - LVS
     - 531 opens, 18 shorts
     - pass
   * - clock latency, skew, pin slew at typical
     - 
     - 1.890 ns, 0.392 ns, 124 ps
   * - port skew (registers at ports against the mean)
     - 
     - 0.147 ns
   * - cells placed, utilization
     - 
     - 31,482, 59.0%
   * - power of the workload, static drop
     - 44.7 mW
     - 44.8 mW, 0.04% (0.48 mV)

LVS passes on the same flow that failed it in run 102. That run's failure came from the ECO stage's
GDS merge rewriting the layout file while the run was still reading it, so LVS compared the newer GDS
with the older database.

The project's own checks on the same block (``make checks``)::

   PASS scan_shift_sim
   PASS reset_sim
   utilization            54.32 %   (placed, before the tree and repair)
   insertion delay max    2.379 ns (limit 2.700)
   insertion delay min    1.940 ns
   skew                   0.439 ns (limit 0.600)
   FAIL clock_route_check: 100 wire pieces break the trunk rule, worst
        clock_gate_buffer_clock_gate_copy_u_compare_g_entry__56___u_gate_u_cell_2_net Metal4 at
        (178.93, 589.26) um: 35.70 um at single width

Not run: the kit's extra DRC rules (left out as at a release of over 10,000 cells) and its density
rules. The static drop is the block's own grid fed at its TopMetal1 pins; the chip grid's drop adds to it.
