First placement of the full RTL
===============================

This run took the complete RTL (commit ``d52e9fd``, ``COMPARE_DEPTH`` 48) through synthesis and the
flow library to detailed placement, and timed it at the slow corner (1.08 V, 125 C) in functional
mode. Clocks are ideal, and the long-life derates, the 0.25 ns setup uncertainty, the scan flops and
all 85 clock gates are in. The command was ``make place``, followed by ``make equiv``,
``make check-floorplan`` and ``make check-floorplan-bad``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis (buffers included / excluded)
     - 15,864 / 15,387, with 5,450 flops and 85 clock gates
   * - standard cells after placement (buffers included / excluded)
     - 22,485 / 18,983, of which 1,536 are tie cells from repair
   * - cell area at scan-flop size, SRAM area
     - 446,956 um2, 747,088 um2
   * - core, die
     - 1916.64 x 1198.26 um, 1966.56 x 1251.18 um
   * - utilization at the floorplan, after placement
     - 51.99%, 54%
   * - global placement overflow
     - 0.0998
   * - setup WNS, TNS
     - +0.595 ns, 0 ns
   * - hold WNS (ideal clocks, no repair yet)
     - -0.643 ns
   * - scan chains
     - seven of 766 or 767 flops on ``vec_clk``, one of 86 on ``reg_clk``
   * - equivalence of ``9_detail_place.v`` with the RTL
     - proved, with ``scan_en`` at 0 and the scan outputs left out

With ``COMPARE_DEPTH`` at 32 and 64 synthesis gives 14,301 and 17,400 cells. The block is about half
the 30,000 instances of the plan at every allowed depth, so the outline is smaller than the plan's
2,050 x 1,280 um core.

Worst paths
-----------

The top of the setup list is the 2P read data going straight into its registers, which is the path
of finding R7. Below it comes the decision cycle, from the issue register back into itself. Depth
counts every cell on the data path, repair buffers included.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
     - depth
   * - ``u_prefetch.u_sram_pins.u_macro/B_DOUT[4]``
     - ``u_prefetch.d_word[4]``
     - 0.595
     - 0
   * - ``u_prefetch.u_sram_instr.u_macro/B_DOUT[20]``
     - ``u_prefetch.d_word[52]``
     - 0.597
     - 0
   * - ``u_capture.u_sram.u_macro/B_DOUT[22]``
     - ``u_capture.dout[22]``
     - 0.599
     - 0
   * - ``u_sequencer.v_word[49]``
     - ``u_sequencer.v_word[8]``
     - 0.618
     - 39
   * - ``u_sequencer.v_word[49]``
     - ``u_sequencer.v_word[20]``
     - 0.631
     - 41
   * - ``u_replay.u_sram.u_macro/A_DOUT[48]``
     - ``u_sequencer.v_word[48]``
     - 0.640
     - 4
   * - ``u_sequencer.v_word[49]``
     - ``u_compare.head[34]``
     - 0.670
     - 35
   * - ``u_fill.write_pointer[8]``
     - ``u_compare.head[23]``
     - 0.710
     - 33

From the 2P path report (``placed_setup.rpt``)::

   0.000    0.000 ^ u_prefetch.u_sram_pins.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   7.338    7.338 ^ u_prefetch.u_sram_pins.u_macro/B_DOUT[4] (RM_IHPSG13_2P_512x32_c2_bm_bist)

Clock to DOUT is 7.34 ns with the 1.113 derate, as the plan expects. The 0.6 ns left here has no clock
tree in it yet, so R7's local skew limit of 0.1 ns decides this path after the tree.

Problems met on the way
-----------------------

- The grid generator stopped with PDN-0179 (rail channels it could not repair between the SRAMs)
  while the cell area carried Metal5 straps. We dropped the Metal5 straps outside the SRAMs. The
  rails now join TopMetal1 directly, and Metal5 remains only in the SRAM grids.
- The early sign-off could not read the placed DEF, because the kit's technology LEF names its via
  rules ``viaTop1Array`` and ``viaTop2Array`` while the LEF that sign-off reads names them
  ``viagen56`` and ``viagen67``. The layout now reads the sign-off LEF. Layer widths and spacings are
  the same in both.
- Equivalence ended without an answer (48 points, one per queue entry) until the job let an x of
  the reference take any value (the equivalence job in ``tools/``). The RTL of that time read ``entries[read_index_next]`` in
  ``fmt_compare`` with an index that could pass entry 47, which the reference turns into an x.
  That read is gone in ``d52e9fd``, but the reference still holds an x constant, so the job keeps
  that setting.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - grid build
     - PDN-0179, stopped
     - built, VDD and VSS whole
   * - early sign-off on ``placed.def``
     - ODB-0421, DEF not read
     - sdc, constrained and exceptions pass
   * - equivalence of the placed netlist
     - no answer after about 150 s, nor after 855 s with the reset named
     - proved in 10 s
   * - setup WNS, a working copy of the RTL before ``9912587``
     - +0.341 ns, worst ``u_fill.write_pointer[1]`` to ``u_sequencer.v_word[28]``
     - +0.595 ns on ``d52e9fd``

Checks seen to fail
-------------------

Each stage failure below was seen once while the flow was brought up, and stops ``make``:

- An SDC port name that matches nothing stops the stage that reads it (STA-0366).
- A port without an input delay stops the scan stitching stage through ``check_setup``.
- Cells off the rails make the supply check fail, with VDD and VSS not whole.
- An SRAM pushed out of the core (MPL-0034) or onto another (MPL-0041) stops the macro stage.
- ``make check-floorplan-bad`` passes only because the flipped floorplan in ``tests/cases`` fails.

Not checked
-----------

- Hold is reported with ideal clocks only. The SRAM input hold of finding R8 is left to the clock
  tree stage.
- No routing was done, so the DRC count and routing overflow are open.
- The shift mode was timed only by the early sign-off's constraint checks, not for slack.
- The sign-off configuration of the block did not exist yet, so the early sign-off ran on a
  configuration in the build folder with the locked limits, the two modes and the placed DEF.
