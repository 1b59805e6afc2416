Placement with the wide channels and the new chain ends
=======================================================

This run took the RTL at ``6536028`` (``COMPARE_DEPTH`` 64, with the match result picking between two
finished decisions) through synthesis and placement with ``make place``, on the floorplan that run 004
tried: 240 um between P0 and P1 and so between C and R, and 160 um between T1 and T2. It took 47 s
from the RTL to the placed timing report.

Floorplan
---------

The outline did not move with the gaps. Only the SRAMs did::

   core_um 1962.72 1228.50
   die_um 2012.64 1281.42
   utilization_pct 51.93

Until now the channel blockages were soft, and only gaps under 150 um got one, so the wide channels
of run 004 had none and its tree put buffers into them. Side-by-side gaps under 250 um and stacked
gaps under 150 um now get a blockage, which keeps the decision channel and the compare rows open.
Detailed placement turns the blockages hard before its repair. The floorplan check now measures the
three channels and looks for their hard blockages. It had read the replay SRAM's box for both C and R,
because both instance paths end in ``u_sram``, and now reads each.

Scan chains
-----------

Chain 7 ended on ``u_reg_bridge.reg_rdata[13]``, which has no reset, so ``scan_out[7]`` stayed unknown
after reset. Moving the nearest flop with a reset to the end cured chain 7 but not chain 0, which then
ended on ``u_prefetch.q0_word[51]``. That flop is reset but loads the prefetch read data a few cycles
after release::

   FAIL reset_sim: scan_out[0] is unknown in 133 samples from 242.2 ns

A chain now ends on the nearest flop that is reset, is no first synchronizer stage, and loads neither
SRAM read data nor a data bus within two register stages. With three stages no flop of chain 0
qualified.

.. list-table::
   :header-rows: 1

   * - chain
     - last flop
   * - 0
     - ``u_fill.write_pointer[9]``
   * - 1 to 4
     - ``u_compare.g_entry[N].stored[B]`` of entries 39, 35, 59 and 53
   * - 5
     - ``u_formatter.drive_data_e3[6]``
   * - 6
     - ``u_formatter.g_output[7].lane[25]``
   * - 7
     - ``u_reg_bridge.u_reg_side_reset_sync.held``, the second stage

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 002 (``1373cfc``)
     - this run (``6536028``)
   * - standard cells after synthesis
     - 17,400
     - 17,450
   * - setup WNS, TNS at placement (ns)
     - +0.502, 0
     - +0.551, 0
   * - area after placement, utilization
     - 1,308,075 um2, 54%
     - 1,306,267 um2, 54%
   * - ``make reset-sim`` on the placed netlist
     - FAIL, ``scan_out[7]``
     - PASS
   * - ``make scan-shift-sim``
     - PASS
     - PASS
   * - ``make check-floorplan``, ``check-floorplan-bad``
     - pass, fails as expected
     - pass, fails as expected

The worst path is still the decision cycle::

   path slack 0.551 depth 40 from u_sequencer.v_word[49]$_DFFE_PN0P_/Q to u_sequencer.v_word[50]$_DFFE_PN0P_/D

Not checked here: equivalence of the placed netlist (``make equiv``) was not run on this netlist.
