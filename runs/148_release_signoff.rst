Sign-off of release 2.0
=======================

This run is ``make signoff`` on a fresh clone of ``95db349``, with an empty home folder. ``make signoff`` built
the layout from the RTL through the hold ECO and its GDS, synthesized the RTL for the equivalence reference, and
built the routed block of release 1.3 again from its commit ``4d21afe`` for the frozen check, checked against the
DEF checksum of run 126 (``18_hold_eco.def: OK``). It then ran the whole sign-off and the project's own checks,
and took 18.7 minutes on 15 cores. The final DEF is byte for byte that of the working build of runs 145 and 146.
Later commits change only documents and run records.

Result
------

::

   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  record       19 of 19 items passed
   figures: bench_vectors_per_cycle=1 bench_strobe_to_edge_cycles=5 ... synth_cells=17971 ...
            power_mw=44.134 period_ns=8 setup_slack_ns=0.24158 hold_slack_ns=0.045414 ...
   SIGNOFF PASS batiste_fmt: 31 passed; not applicable: rebuilt, levels, faults
   PASS scan_shift_sim
   PASS reset_sim
   PASS utilization
   PASS clock_tree_report
   PASS clock_route_check
   PASS spare_report
   PASS coupling_check
   PASS em_report
   PASS bridge-double-reset: 1981448 cases at vec_clk 8.0 ns, 1981448 cases at vec_clk 8.5 ns

CI (``.ci/run`` in an empty environment) passed on a clean clone of the same commit in 243 s, and on a clean
clone of ``e4b9892``, after the documents of runs 144 to 148, in 302 s, beside the extra DRC run.

Against release 1.5
-------------------

==========================================  ==========================  ==========================
figure                                      run 138 (1.5, 8.5 ns)       run 148 (2.0, 8.0 ns)
==========================================  ==========================  ==========================
cells besides the spares                    27,088                      27,569
synthesis logic / scan flops                10,500 / 6,249              10,673 / 6,261
clock tree cells / gate copies              1,322 / 761                 1,567 / 906
control tree cells                          2,180                       2,206
placement buffers / repair cells            3,743 / 872                 3,716 / 750
SRAM hold cells / other hold cells          466 / 244                   632 / 99
spares / used / their tie cells             1,167 / 93 / 318            1,090 / 0 / 297
farthest register from a full group         300.6 um                    141.5 um
power, typical                              41.09 mW                    44.13 mW
of it clock tree cells and gates            10.53 mW                    12.40 mW
of it registers with their clock pins       13.74 mW                    14.54 mW
of it combinational                         3.21 mW                     2.98 mW
of it SRAMs                                 13.61 mW                    14.22 mW
setup, slow / typical / fast                +0.247 / +2.585 / +3.133    +0.242 / +2.500 / +2.887
hold, slow / typical / fast                 +0.177 / +0.094 / +0.044    +0.190 / +0.103 / +0.045
insertion, own check at slow                1.567 to 1.938 ns           1.562 to 2.055 ns
skew, own check                             0.371 ns                    0.494 ns
static IR drop                              0.05%                       0.04% (VDD), 0.03% (VSS)
current density, grid / trees               30.9% / 10.0%               30.8% / 9.7%
coupling flags ahead of reset pins          1, listed (0.67)            1, listed (0.66)
==========================================  ==========================  ==========================

Worst paths
-----------

``scripts/worst_paths.py`` on the sign-off's reports, the five worst setup and hold paths at each corner (ns)::

   func fast_1p32V_m40C setup
       2.886  vec_clk       strobe_data[15] -> u_compare.strobe_q[15]$_DFF_PN0_
       2.949  vec_clk       strobe_data[13] -> u_compare.strobe_q[13]$_DFF_PN0_
       2.952  vec_clk       strobe_data[12] -> u_compare.strobe_q[12]$_DFF_PN0_
       2.954  vec_clk       strobe_data[5] -> u_compare.strobe_q[5]$_DFF_PN0_
       2.963  vec_clk       strobe_data[0] -> u_compare.strobe_q[0]$_DFF_PN0_
   func fast_1p32V_m40C hold
       0.045  reg_clk       reg_wdata[15] -> u_reg_bridge.bus_write_data[15]$_DFF_P_
       0.046  reg_clk       reg_wdata[11] -> u_reg_bridge.bus_write_data[11]$_DFF_P_
       0.046  reg_clk       reg_wdata[21] -> u_reg_bridge.bus_write_data[21]$_DFF_P_
       0.047  reg_clk       reg_wdata[7] -> u_reg_bridge.bus_write_data[7]$_DFF_P_
       0.047  vec_clk       fill_data[34] -> u_fill.held_data[34]$_DFF_PN0_
   func slow_1p08V_125C setup
       0.242  vec_clk       u_prefetch.u_sram_pins.u_macro -> u_prefetch.d_word[3]$_DFF_PN0_
       0.244  vec_clk       u_prefetch.u_sram_pins.u_macro -> u_prefetch.d_word[20]$_DFF_PN0_
       0.245  vec_clk       u_prefetch.u_sram_pins.u_macro -> u_prefetch.d_word[21]$_DFF_PN0_
       0.246  vec_clk       u_prefetch.u_sram_pins.u_macro -> u_prefetch.d_word[15]$_DFF_PN0_
       0.247  vec_clk       u_prefetch.u_sram_pins.u_macro -> u_prefetch.d_word[9]$_DFF_PN0_
   func slow_1p08V_125C hold
       0.190  vec_clk       u_regs.tset_write_data[30]$_DFF_P_ -> u_formatter.u_sram_0.u_macro
       0.201  vec_clk       fill_data[34] -> u_fill.held_data[34]$_DFF_PN0_
       0.210  vec_clk       fill_data[31] -> u_fill.held_data[31]$_DFF_PN0_
       0.212  vec_clk       u_fill.held_data[46]$_DFF_PN0_ -> u_prefetch.u_sram_instr.u_macro
       0.212  vec_clk       fill_data[30] -> u_fill.held_data[30]$_DFF_PN0_
   func typ_1p20V_25C setup
       2.500  vec_clk       strobe_data[15] -> u_compare.strobe_q[15]$_DFF_PN0_
       2.592  vec_clk       strobe_data[13] -> u_compare.strobe_q[13]$_DFF_PN0_
       2.597  vec_clk       strobe_data[12] -> u_compare.strobe_q[12]$_DFF_PN0_
       2.645  vec_clk       strobe_data[14] -> u_compare.strobe_q[14]$_DFF_PN0_
       2.668  vec_clk       u_fill.write_pointer[9]$_DFF_PN0_ -> scan_out[1]
   func typ_1p20V_25C hold
       0.102  vec_clk       fill_data[34] -> u_fill.held_data[34]$_DFF_PN0_
       0.107  vec_clk       u_regs.tset_write_data[30]$_DFF_P_ -> u_formatter.u_sram_0.u_macro
       0.108  reg_clk       reg_wdata[21] -> u_reg_bridge.bus_write_data[21]$_DFF_P_
       0.109  reg_clk       reg_wdata[15] -> u_reg_bridge.bus_write_data[15]$_DFF_P_
       0.110  reg_clk       reg_wdata[11] -> u_reg_bridge.bus_write_data[11]$_DFF_P_
   shift fast_1p32V_m40C setup
      28.862  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_3
      28.863  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_2
      28.865  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_1
      28.867  reg_clk       reg_req -> u_reg_bridge.u_held_gate.u_cell
      28.886  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_rdata_gate_u_cell_3
   shift fast_1p32V_m40C hold
       0.045  reg_clk       reg_wdata[15] -> u_reg_bridge.bus_write_data[15]$_DFF_P_
       0.046  reg_clk       reg_wdata[11] -> u_reg_bridge.bus_write_data[11]$_DFF_P_
       0.046  reg_clk       reg_wdata[21] -> u_reg_bridge.bus_write_data[21]$_DFF_P_
       0.047  reg_clk       reg_wdata[7] -> u_reg_bridge.bus_write_data[7]$_DFF_P_
       0.047  vec_clk       fill_data[34] -> u_fill.held_data[34]$_DFF_PN0_
   shift slow_1p08V_125C setup
      27.387  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_3
      27.388  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_2
      27.391  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_1
      27.393  reg_clk       reg_req -> u_reg_bridge.u_held_gate.u_cell
      27.463  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_rdata_gate_u_cell_3
   shift slow_1p08V_125C hold
       0.189  vec_clk       u_regs.tset_write_data[30]$_DFF_P_ -> u_formatter.u_sram_0.u_macro
       0.201  vec_clk       fill_data[34] -> u_fill.held_data[34]$_DFF_PN0_
       0.210  vec_clk       fill_data[31] -> u_fill.held_data[31]$_DFF_PN0_
       0.212  vec_clk       u_fill.held_data[46]$_DFF_PN0_ -> u_prefetch.u_sram_instr.u_macro
       0.212  vec_clk       fill_data[30] -> u_fill.held_data[30]$_DFF_PN0_
   shift typ_1p20V_25C setup
      28.333  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_3
      28.335  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_2
      28.337  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_held_gate_u_cell_1
      28.340  reg_clk       reg_req -> u_reg_bridge.u_held_gate.u_cell
      28.381  reg_clk       reg_req -> clock_gate_copy_u_reg_bridge_u_rdata_gate_u_cell_3
   shift typ_1p20V_25C hold
       0.102  vec_clk       fill_data[34] -> u_fill.held_data[34]$_DFF_PN0_
       0.107  vec_clk       u_regs.tset_write_data[30]$_DFF_P_ -> u_formatter.u_sram_0.u_macro
       0.108  reg_clk       reg_wdata[21] -> u_reg_bridge.bus_write_data[21]$_DFF_P_
       0.109  reg_clk       reg_wdata[15] -> u_reg_bridge.bus_write_data[15]$_DFF_P_
       0.110  reg_clk       reg_wdata[11] -> u_reg_bridge.bus_write_data[11]$_DFF_P_
