# FAIL_MASK AT 0x008
# Change (a) of the plan, on the routed block of release 1.3. Each cell line names the RTL signal that the cell
# makes, its spare kind, the cell whose place it is drawn to, and its pins with their nets. Nets named eco_* are
# new; every other net is release 1.3's, named as its netlist names it. A cut line moves one pin of a cell of the
# block from its net onto a new net. Cells take the nearest free spare of their kind in the order of this file,
# so the read-back comes first, most critical bit first.
#
#   cell SIGNAL KIND near CELL PIN=NET ...
#   cut CELL PIN NET

# READ-BACK
# 0x008 read 0, and the D net of bus_read_data[c] is then 0 at a read of it, so a mux on the read select puts
# the mask bit there and passes the old D net otherwise. The old D net keeps its other loads. A mux is one stage
# on the read path of the other registers, where the AND-OR term and its inverter took 0.6 ns. Each mux is
# drawn to the driver of the old D net and to the register, whose read logic lies about 100 to 200 um apart.
# The bits with the least slack come first.
cell u_regs.read_value[4]          mux  near rebuffer5308+u_regs.bus_read_data[4]$_DFFE_PN0P_  X=eco_read_value_4 A0=net5308 A1=eco_channel_mask_4 S=eco_mask_read
cut u_regs.bus_read_data[4]$_DFFE_PN0P_ D eco_read_value_4
cell u_regs.read_value[2]          mux  near _14237_+u_regs.bus_read_data[2]$_DFFE_PN0P_  X=eco_read_value_2 A0=_02864_ A1=eco_channel_mask_2 S=eco_mask_read
cut u_regs.bus_read_data[2]$_DFFE_PN0P_ D eco_read_value_2
cell u_regs.read_value[3]          mux  near _14262_+u_regs.bus_read_data[3]$_DFFE_PN0P_  X=eco_read_value_3 A0=_02889_ A1=eco_channel_mask_3 S=eco_mask_read
cut u_regs.bus_read_data[3]$_DFFE_PN0P_ D eco_read_value_3
cell u_regs.read_value[1]          mux  near _14187_+u_regs.bus_read_data[1]$_DFFE_PN0P_  X=eco_read_value_1 A0=_02814_ A1=eco_channel_mask_1 S=eco_mask_read
cut u_regs.bus_read_data[1]$_DFFE_PN0P_ D eco_read_value_1
cell u_regs.read_value[6]          mux  near _14350_+u_regs.bus_read_data[6]$_DFFE_PN0P_  X=eco_read_value_6 A0=_02977_ A1=eco_channel_mask_6 S=eco_mask_read
cut u_regs.bus_read_data[6]$_DFFE_PN0P_ D eco_read_value_6

# REGISTER BITS
# Each bit holds through its mux unless the write strobe is high, and takes the free register nearest its mux.
# Release 1.3 nets carrying bus_write_data[7:0]: net10084 net3480 net3481 net10086 net3484 net3486 net7862 net3489.
cell u_regs.channel_mask_next[0]  mux  near spare_readback_flop_2  X=eco_channel_mask_next_0 A0=eco_channel_mask_0 A1=net10084 S=eco_mask_write
cell u_regs.channel_mask_next[1]  mux  near spare_readback_flop_2  X=eco_channel_mask_next_1 A0=eco_channel_mask_1 A1=net3480 S=eco_mask_write
cell u_regs.channel_mask_next[2]  mux  near spare_readback_flop_2  X=eco_channel_mask_next_2 A0=eco_channel_mask_2 A1=net3481 S=eco_mask_write
cell u_regs.channel_mask_next[3]  mux  near spare_readback_flop_2  X=eco_channel_mask_next_3 A0=eco_channel_mask_3 A1=net10086 S=eco_mask_write
cell u_regs.channel_mask_next[4]  mux  near spare_readback_flop_2  X=eco_channel_mask_next_4 A0=eco_channel_mask_4 A1=net3484 S=eco_mask_write
cell u_regs.channel_mask_next[5]  mux  near spare_readback_flop_2  X=eco_channel_mask_next_5 A0=eco_channel_mask_5 A1=net3486 S=eco_mask_write
cell u_regs.channel_mask_next[6]  mux  near spare_readback_flop_2  X=eco_channel_mask_next_6 A0=eco_channel_mask_6 A1=net7862 S=eco_mask_write
cell u_regs.channel_mask_next[7]  mux  near spare_readback_flop_2  X=eco_channel_mask_next_7 A0=eco_channel_mask_7 A1=net3489 S=eco_mask_write
cell u_regs.channel_mask[0]       flop near u_regs.channel_mask_next[0]  Q=eco_channel_mask_0 D=eco_channel_mask_next_0
cell u_regs.channel_mask[1]       flop near u_regs.channel_mask_next[1]  Q=eco_channel_mask_1 D=eco_channel_mask_next_1
cell u_regs.channel_mask[2]       flop near u_regs.channel_mask_next[2]  Q=eco_channel_mask_2 D=eco_channel_mask_next_2
cell u_regs.channel_mask[3]       flop near u_regs.channel_mask_next[3]  Q=eco_channel_mask_3 D=eco_channel_mask_next_3
cell u_regs.channel_mask[4]       flop near u_regs.channel_mask_next[4]  Q=eco_channel_mask_4 D=eco_channel_mask_next_4
cell u_regs.channel_mask[5]       flop near u_regs.channel_mask_next[5]  Q=eco_channel_mask_5 D=eco_channel_mask_next_5
cell u_regs.channel_mask[6]       flop near u_regs.channel_mask_next[6]  Q=eco_channel_mask_6 D=eco_channel_mask_next_6
cell u_regs.channel_mask[7]       flop near u_regs.channel_mask_next[7]  Q=eco_channel_mask_7 D=eco_channel_mask_next_7

# READ-BACK OF THE OTHER BITS
# Bits 5, 7 and 0 have over a nanosecond to spare, so they take the plan's AND-OR term and inverter, which
# stand beside the mask registers and keep the mask nets short.
cell u_regs.mask_read_term_n[5]   aoi  near _14341_+u_regs.bus_read_data[5]$_DFFE_PN0P_  Y=eco_mask_read_term_n_5 A1=eco_mask_read A2=eco_channel_mask_5 B1=_02968_
cell u_regs.read_value[5]         inv  near u_regs.mask_read_term_n[5]  Y=eco_read_value_5 A=eco_mask_read_term_n_5
cut u_regs.bus_read_data[5]$_DFFE_PN0P_ D eco_read_value_5
cell u_regs.mask_read_term_n[7]   aoi  near _14380_+u_regs.bus_read_data[7]$_DFFE_PN0P_  Y=eco_mask_read_term_n_7 A1=eco_mask_read A2=eco_channel_mask_7 B1=_03007_
cell u_regs.read_value[7]         inv  near u_regs.mask_read_term_n[7]  Y=eco_read_value_7 A=eco_mask_read_term_n_7
cut u_regs.bus_read_data[7]$_DFFE_PN0P_ D eco_read_value_7
cell u_regs.mask_read_term_n[0]   aoi  near _14083_+u_regs.bus_read_data[0]$_DFFE_PN0P_  Y=eco_mask_read_term_n_0 A1=eco_mask_read A2=eco_channel_mask_0 B1=_02709_
cell u_regs.read_value[0]         inv  near u_regs.mask_read_term_n[0]  Y=eco_read_value_0 A=eco_mask_read_term_n_0
cut u_regs.bus_read_data[0]$_DFFE_PN0P_ D eco_read_value_0

# DECODE
# Release 1.3 nets: _02384_ ~request, _02388_ ~(bus_addr[11:5] == 0), _02389_ ~bus_addr[4], net7854 bus_addr[3],
# net3458 ~bus_addr[2], net11208 ~bus_addr[1] & ~bus_addr[0], net7857 bus_write.
cell u_regs.mask_address_high_n  nand near spare_readback_nor_0  Y=eco_mask_address_high_n A=_02389_ B=net7854
cell u_regs.mask_address_low_n   nand near spare_readback_nor_0  Y=eco_mask_address_low_n A=net3458 B=net11208
cell u_regs.mask_page            nor  near spare_readback_nor_0  Y=eco_mask_page A=_02388_ B=eco_mask_address_high_n
cell u_regs.mask_request         nor  near spare_readback_nor_0  Y=eco_mask_request A=_02384_ B=eco_mask_address_low_n
cell u_regs.mask_select_n        nand near spare_readback_nor_0  Y=eco_mask_select_n A=eco_mask_page B=eco_mask_request
cell u_regs.mask_select          inv  near spare_readback_nor_0  Y=eco_mask_select A=eco_mask_select_n

# STROBES
# The write strobe is blocked in scan mode and never built from the read select. Scan mode is taken from the
# leaf that feeds the reset bypass muxes (control_tree_scan_mode_leaf1_net) through a buffer beside the leaf's
# wire, since a direct branch to the register side raised the coupling estimate of that net ahead of the reset
# pins to 0.63 of the supply. Each strobe drives eight pins, through a buffer at the pins.
cell u_regs.mask_scan_mode       buf  near u_vec_reset_sync.u_bypass  X=eco_mask_scan_mode A=control_tree_scan_mode_leaf1_net
cell u_regs.mask_read_early      nor  near spare_readback_nor_0  Y=eco_mask_read_early A=eco_mask_select_n B=net7857
cell u_regs.mask_read            buf  near u_regs.bus_read_data[4]$_DFFE_PN0P_  X=eco_mask_read A=eco_mask_read_early
cell u_regs.mask_write_n         nand near spare_readback_nor_0  Y=eco_mask_write_n A=eco_mask_select B=net7857
cell u_regs.mask_write_early     nor  near spare_readback_nor_0  Y=eco_mask_write_early A=eco_mask_write_n B=eco_mask_scan_mode
cell u_regs.mask_write           buf  near spare_readback_flop_2  X=eco_mask_write A=eco_mask_write_early

# GATING
# Each mask bit crosses to the compare unit through a buffer on the way, drawn to its register and to the
# compare result, which keeps the register's output within the transition limit. The old D net of result_mask[c] is the channel's fail bit, which the match decision keeps
# reading.
cell u_compare.channel_mask[0]    buf  near u_regs.channel_mask[0]+u_compare.result_mask[0]$_DFF_PN0_  X=eco_compare_mask_0 A=eco_channel_mask_0
cell u_compare.channel_mask[1]    buf  near u_regs.channel_mask[1]+u_compare.result_mask[1]$_DFF_PN0_  X=eco_compare_mask_1 A=eco_channel_mask_1
cell u_compare.channel_mask[2]    buf  near u_regs.channel_mask[2]+u_compare.result_mask[2]$_DFF_PN0_  X=eco_compare_mask_2 A=eco_channel_mask_2
cell u_compare.channel_mask[3]    buf  near u_regs.channel_mask[3]+u_compare.result_mask[3]$_DFF_PN0_  X=eco_compare_mask_3 A=eco_channel_mask_3
cell u_compare.channel_mask[4]    buf  near u_regs.channel_mask[4]+u_compare.result_mask[4]$_DFF_PN0_  X=eco_compare_mask_4 A=eco_channel_mask_4
cell u_compare.channel_mask[5]    buf  near u_regs.channel_mask[5]+u_compare.result_mask[5]$_DFF_PN0_  X=eco_compare_mask_5 A=eco_channel_mask_5
cell u_compare.channel_mask[6]    buf  near u_regs.channel_mask[6]+u_compare.result_mask[6]$_DFF_PN0_  X=eco_compare_mask_6 A=eco_channel_mask_6
cell u_compare.channel_mask[7]    buf  near u_regs.channel_mask[7]+u_compare.result_mask[7]$_DFF_PN0_  X=eco_compare_mask_7 A=eco_channel_mask_7
cell u_compare.counted_fails[0]   norb near u_compare.result_mask[0]$_DFF_PN0_  Y=eco_counted_fails_0 A=eco_compare_mask_0 B_N=_01256_
cut u_compare.result_mask[0]$_DFF_PN0_ D eco_counted_fails_0
cell u_compare.counted_fails[1]   norb near u_compare.result_mask[1]$_DFF_PN0_  Y=eco_counted_fails_1 A=eco_compare_mask_1 B_N=_01263_
cut u_compare.result_mask[1]$_DFF_PN0_ D eco_counted_fails_1
cell u_compare.counted_fails[2]   norb near u_compare.result_mask[2]$_DFF_PN0_  Y=eco_counted_fails_2 A=eco_compare_mask_2 B_N=_01271_
cut u_compare.result_mask[2]$_DFF_PN0_ D eco_counted_fails_2
cell u_compare.counted_fails[3]   norb near u_compare.result_mask[3]$_DFF_PN0_  Y=eco_counted_fails_3 A=eco_compare_mask_3 B_N=_01279_
cut u_compare.result_mask[3]$_DFF_PN0_ D eco_counted_fails_3
cell u_compare.counted_fails[4]   norb near u_compare.result_mask[4]$_DFF_PN0_  Y=eco_counted_fails_4 A=eco_compare_mask_4 B_N=_01301_
cut u_compare.result_mask[4]$_DFF_PN0_ D eco_counted_fails_4
cell u_compare.counted_fails[5]   norb near u_compare.result_mask[5]$_DFF_PN0_  Y=eco_counted_fails_5 A=eco_compare_mask_5 B_N=_01294_
cut u_compare.result_mask[5]$_DFF_PN0_ D eco_counted_fails_5
cell u_compare.counted_fails[6]   norb near u_compare.result_mask[6]$_DFF_PN0_  Y=eco_counted_fails_6 A=eco_compare_mask_6 B_N=_01287_
cut u_compare.result_mask[6]$_DFF_PN0_ D eco_counted_fails_6
cell u_compare.counted_fails[7]   norb near u_compare.result_mask[7]$_DFF_PN0_  Y=eco_counted_fails_7 A=eco_compare_mask_7 B_N=_01308_
cut u_compare.result_mask[7]$_DFF_PN0_ D eco_counted_fails_7

# FAILING VECTOR
# result_valid takes its old term (net8118, which already holds fail != 0) only when a gated bit is set.
cell u_compare.counted_none_01     nor  near u_compare.counted_fails[0]  Y=eco_counted_none_01 A=eco_counted_fails_0 B=eco_counted_fails_1
cell u_compare.counted_none_23     nor  near u_compare.counted_fails[2]  Y=eco_counted_none_23 A=eco_counted_fails_2 B=eco_counted_fails_3
cell u_compare.counted_none_45     nor  near u_compare.counted_fails[4]  Y=eco_counted_none_45 A=eco_counted_fails_4 B=eco_counted_fails_5
cell u_compare.counted_none_67     nor  near u_compare.counted_fails[6]  Y=eco_counted_none_67 A=eco_counted_fails_6 B=eco_counted_fails_7
cell u_compare.counted_any_0123     nand near u_compare.counted_none_01  Y=eco_counted_any_0123 A=eco_counted_none_01 B=eco_counted_none_23
cell u_compare.counted_any_4567     nand near u_compare.counted_none_45  Y=eco_counted_any_4567 A=eco_counted_none_45 B=eco_counted_none_67
cell u_compare.result_valid_next_n  oai  near u_compare.result_valid$_DFF_PN0_  Y=eco_result_valid_next_n A1=eco_counted_any_0123 A2=eco_counted_any_4567 B1=net8118
cell u_compare.result_valid_next    inv  near u_compare.result_valid_next_n  Y=eco_result_valid_next A=eco_result_valid_next_n
cut u_compare.result_valid$_DFF_PN0_ D eco_result_valid_next
