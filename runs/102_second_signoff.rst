Whole sign-off on the rebuilt block
===================================

The second whole run of the sign-off command took the block of run 007 (RTL ``6536028``, wide SRAM
gaps, clock gate copies), with the kit's extra DRC rules left out. It ran for 15 minutes with
``signoff run signoff/batiste_fmt.toml -j 12``.

::

   PASS  lock, design, size, structure, bench, placement, crossings, coverage, antenna, equiv, grid,
         parasitics, corners, rtl, macros, clocks, constrained, exceptions, gatesim, sdc, power,
         mutants, routing, ir, drc, goals
   FAIL  electrical  slew/func/slow_1p08V_125C: 1 pins over; worst u_capture.u_sram.u_macro/A_DIN[16]
                     0.853 ns (at most 0.5952)
   FAIL  slack       hold/func/fast_1p32V_m40C: -0.064205 ns, u_compare.g_entry[59].stored[15]/Q to
                     u_compare.g_entry[35].stored[15]/SCD; 6 of 13904 endpoints miss
   FAIL  lvs         531 opens, 18 shorts
   ERROR record      runs/signoff.csv has no row for batiste_fmt

Every check that reads the final netlist now runs, and the name clash, the missing parasitics, the scan
enable slew and the clock-pin slew of run 101 are gone. Setup is met at every corner (+0.203 ns at
slow), and the power of the workload is 44.7 mW.

The slew and hold misses led to the sign-off ECO stage of run 008. The hold gap between the flow
(+0.036 ns) and sign-off came from the via resistance of the flow's RC settings, a tenth of the
technology LEF's, on a gated clock net that runs about 1 mm round the capture SRAM.

The LVS failure came from the run itself, not from the block. The sign-off ECO stage was being built at
the same time, and its GDS merge rewrote the layout file that this run was still reading, so LVS compared
the ECO's GDS with the database of run 007. Run 103 repeated the whole sign-off with no other job writing
the files, and LVS passed there.
