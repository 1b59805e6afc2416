# ONE SERVING PER REQUEST
# Change (b) of the plan, on the routed block of release 1.4. Each cell line names the RTL signal that the cell
# makes, its spare kind, the cell whose place it is drawn to, and its pins with their nets. Nets named eco_bridge_*
# are new; every other net is release 1.4's, named as its netlist names it. A cut line moves one pin of a cell of
# the block from its net onto a new net. Cells take the nearest free spare of their kind in the order of this file,
# so the gates at the two reset crossings come first and take the spares nearest them.
#
#   cell SIGNAL KIND near CELL PIN=NET ...
#   cut CELL PIN NET

# REGISTER HALF CLEAR
# _13746_ is ~(reg_released & vec_released_seen), the register half's clear. Its second input takes the AND of the
# view of vec_released and the flop behind it.
cell u_reg_bridge.vec_view_cleared_n   nand near _13746_  Y=eco_bridge_view_cleared_n A=u_reg_bridge.u_vec_reset_cross.u_view.q B=u_reg_bridge.u_vec_reset_cross.target_cleared_n
cell u_reg_bridge.vec_view_cleared     inv  near _13746_  Y=eco_bridge_view_cleared A=eco_bridge_view_cleared_n
cut _13746_ B eco_bridge_view_cleared

# DONE KEPT
# _23147_ makes the next state of port_state[1], and its A2 input is ~(DONE & ~clear). It takes
# ~(DONE & (~clear | request_pin)) instead, so that the clear keeps DONE while the host holds its request. _02380_ is
# ~clear. The O21AI gives ~(port_state[1] & (~clear | request_pin)), and the mux passes it while port_state[0] is 0
# and gives 1 otherwise, since port_state[1] alone is DONE only with port_state[0] at 0.
cell u_reg_bridge.done_kept_n          oai  near _23147_  Y=eco_bridge_done_kept_n A1=_02380_ A2=u_reg_bridge.request_pin B1=u_reg_bridge.port_state[1]
cell u_reg_bridge.done_next_n          mux  near _23147_  X=eco_bridge_done_next_n A0=eco_bridge_done_kept_n A1=u_reg_bridge.port_state[0] S=u_reg_bridge.port_state[0]
cut _23147_ A2 eco_bridge_done_next_n

# DROPPED REQUEST
# The register half takes a request only while reg_req itself is still 1 at the edge, takes an acknowledge as the
# answer only while it is, and finishes a request that the host drops in PORT_DROP (port_state 11), which falls
# back to idle once request_level and ack_seen are both 0. net8474 is reg_req after its input buffer. A NOR2 whose
# second input stays on its tie net is an inverter. _02380_ is ~clear, _13755_ the accept term's NAND2, _13748_
# and _13753_ take ack_seen into the WAIT terms, _23357_ makes request_level, _23144_ port_state[0] and _23147_
# port_state[1].
cell u_reg_bridge.request_held_n       nand near _13755_  Y=eco_bridge_request_held_n A=u_reg_bridge.request_pin B=net8474
cell u_reg_bridge.request_held         nor  near _13755_  Y=eco_bridge_request_held A=eco_bridge_request_held_n
cut _13755_ B eco_bridge_request_held
cell u_reg_bridge.ack_taken_n          nand near _13748_  Y=eco_bridge_ack_taken_n A=u_reg_bridge.u_ack_sync.q B=net8474
cell u_reg_bridge.ack_taken            nor  near _13748_  Y=eco_bridge_ack_taken A=eco_bridge_ack_taken_n
cut _13748_ B eco_bridge_ack_taken
cut _13753_ A eco_bridge_ack_taken
cell u_reg_bridge.level_kept_n         nand near _23357_  Y=eco_bridge_level_kept_n A=u_reg_bridge.port_state[0] B=u_reg_bridge.u_ack_sync.q
cut _23357_ A2 eco_bridge_level_kept_n
cell u_reg_bridge.drop_done_n          nor  near _23144_  Y=eco_bridge_drop_done_n A=u_reg_bridge.u_ack_sync.q B=u_reg_bridge.request_level
cell u_reg_bridge.pending_n            nand near _23144_  Y=eco_bridge_pending_n A=u_reg_bridge.port_state[0] B=_02380_
cell u_reg_bridge.drop_stay            nor  near _23144_  Y=eco_bridge_drop_stay A=eco_bridge_pending_n B=eco_bridge_drop_done_n
cell u_reg_bridge.state0_set           mux  near _23144_  X=eco_bridge_state0_set A0=_02382_ A1=eco_bridge_drop_stay S=u_reg_bridge.port_state[1]
cut _23144_ A eco_bridge_state0_set
cell u_reg_bridge.wait_dropped         nor  near _23147_  Y=eco_bridge_wait_dropped A=eco_bridge_pending_n B=net8474
cell u_reg_bridge.state1_drop          mux  near _23147_  X=eco_bridge_state1_drop A0=eco_bridge_wait_dropped A1=eco_bridge_drop_stay S=u_reg_bridge.port_state[1]
cell u_reg_bridge.state1_set_n         aoi  near _23147_  Y=eco_bridge_state1_set_n A1=_02373_ A2=eco_bridge_ack_taken B1=eco_bridge_state1_drop
cut _23147_ B1 eco_bridge_state1_set_n

# VECTOR HALF RELEASE
# _11948_ is the old next state of vec_released. The mux keeps the flop's own value until the register half's
# release has been seen on two vec_clk edges.
cell u_reg_bridge.u_vec_reset_cross.source_next  mux  near u_reg_bridge.u_vec_reset_cross.source_released$_DFFE_PN0P_  X=eco_bridge_vec_released_next A0=u_reg_bridge.u_vec_reset_cross.source_released A1=_11948_ S=u_reg_bridge.u_reg_reset_cross.target_cleared_n
cut u_reg_bridge.u_vec_reset_cross.source_released$_DFFE_PN0P_ D eco_bridge_vec_released_next

# NEW REGISTERS
# Each takes its reset from net10661, the bridge's vec_clk reset net that resets the bus state machine, in place
# of the engine reset leaf that the spare came with. The synchronizer's second flop is the free register nearest
# its first.
cell u_reg_bridge.u_reg_req_sync.meta  flop near _13751_  D=net8474 Q=eco_bridge_reg_req_meta RESET_B=net10661
cell u_reg_bridge.u_reg_req_sync.q     flop near u_reg_bridge.u_reg_req_sync.meta  D=eco_bridge_reg_req_meta Q=eco_bridge_reg_req_seen RESET_B=net10661
cell u_reg_bridge.served_pending       flop near rebuffer7940  D=eco_bridge_served_pending_next Q=eco_bridge_served_pending RESET_B=net10661
cell u_reg_bridge.strobe_skipped       flop near _13751_  D=eco_bridge_skipped_next Q=eco_bridge_strobe_skipped RESET_B=net10661

# WRITE STROBE
# Release 1.4 nets: _11780_ is the old next state of bus_request (strobe_wanted), which reaches the strobe
# register through rebuffer7940 (net7940, its inverse) and rebuffer7941. The new next state takes the place of
# net7940 at rebuffer7941.
cell u_reg_bridge.strobe_next          nor  near rebuffer7940  Y=eco_bridge_strobe_next A=net7940 B=eco_bridge_served_pending
cell u_reg_bridge.strobe_next_n        inv  near rebuffer7940  Y=eco_bridge_strobe_next_n A=eco_bridge_strobe_next
cut rebuffer7941 A eco_bridge_strobe_next_n

# SERVED WRITE
# net8474 is reg_req after its input buffer.
cell u_reg_bridge.served_write_n       nand near u_reg_bridge.served_pending  Y=eco_bridge_served_write_n A=eco_bridge_strobe_next B=u_reg_bridge.bus_write
cell u_reg_bridge.served_hold_n        nand near u_reg_bridge.served_pending  Y=eco_bridge_served_hold_n A=eco_bridge_served_pending B=eco_bridge_reg_req_seen
cell u_reg_bridge.served_pending_next  nand near u_reg_bridge.served_pending  Y=eco_bridge_served_pending_next A=eco_bridge_served_write_n B=eco_bridge_served_hold_n

# SKIPPED STROBE
cell u_reg_bridge.skipped_next_n       nand near u_reg_bridge.strobe_skipped  Y=eco_bridge_skipped_next_n A=_11780_ B=eco_bridge_served_pending
cell u_reg_bridge.skipped_next         inv  near u_reg_bridge.strobe_skipped  Y=eco_bridge_skipped_next A=eco_bridge_skipped_next_n

# ACKNOWLEDGE
# _13751_ is ~(BUS_WAIT & bus_ack), which both the state machine and the read capture take.
cell u_reg_bridge.bus_ack_taken_n      nor  near _13751_  Y=eco_bridge_bus_ack_taken_n A=u_regs.bus_ack B=eco_bridge_strobe_skipped
cell u_reg_bridge.bus_ack_taken        inv  near _13751_  Y=eco_bridge_bus_ack_taken A=eco_bridge_bus_ack_taken_n
cut _13751_ C eco_bridge_bus_ack_taken
