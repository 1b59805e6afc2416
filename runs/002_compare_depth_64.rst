Placement at a compare depth of 64
==================================

The RTL set ``COMPARE_DEPTH`` to 64 after the first synthesis (commit ``1373cfc``), which brings
the block as near the planned 30,000 instances as the allowed range permits. The flow still passed
48 to synthesis, while the equivalence reference took the RTL's 64, so ``make ci-place`` stopped
with a difference at the in-flight queue (786 registers without a partner, the first at
``u_compare.write_index[5]``). The settings now leave the depth empty, so both take the RTL's value,
and a depth given on the make command line reaches both.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 48 (``d52e9fd``)
     - depth 64 (``1373cfc``)
   * - standard cells after synthesis, buffers included
     - 15,864
     - 17,400
   * - standard cells after synthesis, buffers excluded
     - 15,387
     - 16,668
   * - flops
     - 5,450
     - 6,220
   * - core
     - 1916.64 x 1198.26 um
     - 1962.72 x 1228.50 um
   * - utilization at the floorplan
     - 51.99%
     - 51.93%
   * - setup WNS, TNS
     - +0.595 ns, 0 ns
     - +0.502 ns, 0 ns
   * - hold WNS (ideal clocks)
     - -0.643 ns
     - -0.645 ns
   * - chain lengths (seven on ``vec_clk``, one on ``reg_clk``)
     - 766 to 767, 86
     - 876 to 877, 86
   * - equivalence of the placed netlist
     - proved
     - proved once the depths agreed

The decision cycle is now the worst path, ahead of the 2P read data::

   logic path slack 0.502 depth 43 from u_sequencer.v_word[49]$_DFFE_PN0P_/Q to u_replay.next_address[7]$_DFFE_PN0P_/D
   logic path slack 0.504 depth 45 from u_sequencer.v_word[49]$_DFFE_PN0P_/Q to u_sequencer.v_word[17]$_DFFE_PN0P_/D
   logic path slack 0.536 depth 40 from u_sequencer.v_word[49]$_DFFE_PN0P_/Q to u_sequencer.v_word[5]$_DFFE_PN0P_/D

The sign-off configuration of the block does not exist yet, so the early sign-off ran on a
configuration in the build folder with the locked limits, the two modes and this placed DEF. Its
sdc, constrained and exceptions checks passed in both modes. Routing, and hold with a clock tree,
are left to the later stages.
