First whole sign-off run
========================

We ran the whole sign-off command once on the routed block of run 005 (RTL ``1373cfc``, ``COMPARE_DEPTH``
64, the committed floorplan of that time with 120 um and 60 um SRAM gaps), so that every check had met the
real block once. The synthesized netlist was older than the RTL of the run. The command was
``signoff run signoff/batiste_fmt.toml -j 8``, in 42 minutes, with the kit's extra DRC rules still in.

Verdict and failures
--------------------

::

   PASS  lock, design, size, bench, placement, grid, coverage, antenna, corners, macros, exceptions,
         constrained, sdc, routing, mutants, lvs, drc, goals
   ERROR rtl, structure, crossings, equiv, power, ir   (yosys could not read layout/final.v)
   FAIL  gatesim, parasitics, electrical, slack, clocks, record
   SIGNOFF FAIL batiste_fmt (not signed off): 18 passed

The failures and their causes:

- ``final.v:73040: ERROR: Cannot add cell `\clock_branch_u_capture_u_sram_u_macro' because a signal with
  the same name was already created``. The clock stage gave a buffer and its output net one name. Every
  check that reads the final netlist stopped on it.
- ``216 of 30872 loaded nets have no or partial parasitics``, all of them nets that the clock stage made.
- ``slew/func/slow_1p08V_125C: 76 pins over; worst u_capture.dout[16]$_DFF_PN0_/SCE 1.894 ns``. The scan
  enable had no buffer tree. ``port_buffers: fill_valid, reg_rdata[20]`` met logic with no buffer.
- ``hold/func/fast_1p32V_m40C: -0.064186 ns, u_sequencer.m_exit_word[14]/Q to
  u_sequencer.g_match_head[2].stored[11]/SCD``, 12 endpoints at fast and 3 at typical, all scan data pins.
- ``clocks slew/func/typ_1p20V_25C: 171.84 ps (at most 150)`` at one compare entry flop.
- ``gatesim synth/test=registers``: PIN_FAILS read one below the expected count, on the synthesized netlist
  only. That netlist predates the RTL fix of the START cycle (``8b30479``), so this is the stale netlist,
  not a fault of synthesis. It must pass on the rebuilt block.
- ``record``: no row in ``runs/signoff.csv`` yet.

What passed that had not been run before: DRC (main and extra rules, 2,532 s) and LVS (756 s) on the
merged GDS, the power grid, antennas, and setup at every corner (+0.297 ns worst).

Fixes that followed
-------------------

The flow was changed to name buffers and nets apart, buffer the scan enable and every switching port,
repair hold at the fast corner on scan data too, and tighten the clock leaf slew. The SRAM gaps were widened
(run 006), and the kit's extra DRC rules were left out as at a release, since the block has over 10,000
cells.
