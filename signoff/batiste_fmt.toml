include = ["signoff/batiste_fmt.limits.toml", "signoff/decks_$decks.toml"]
design = "design.json"

# Release 1.5 is the metal-only bridge change on the routed block of release 1.4, itself the FAIL_MASK change on
# the routed block of release 1.3. A fault run reads a broken copy of the layout. The decks' settings come from a
# file of their own, so that the kit's extra rules can run alone.
[vars]
layout = "build/flow/route/20_bridge_eco"
before = "build/flow/route/19_metal_eco"
decks = "standard"

[files]
synth = "build/synth/batiste_fmt.v"
def = "$layout.def"
gds = "build/flow/route/batiste_fmt.gds"

# CORNERS
# The kit's corners, each with the kit's cell Liberty (revision 0.1.4), which the synthesis, the layout and
# the hand-off views read too, in place of the platform's older copy.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/batiste_fmt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/batiste_fmt_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.ack_level"]
reason = "four-phase request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bus_addr", "u_reg_bridge.bus_write", "u_reg_bridge.bus_write_data"]
reason = "held address, write enable and data, stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_held"]
reason = "held read data, stable while the synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.u_reg_reset_cross.source_released", "u_reg_bridge.u_vec_reset_cross.source_released"]
reason = "release flag of each bridge half, cleared by its own reset and brought into the other clock through a two-stage synchronizer, which clears that half at its own edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.u_reg_reset_cross.target_cleared_n", "u_reg_bridge.u_vec_reset_cross.target_cleared_n"]
reason = "echo of the other half's clear, back through a two-stage synchronizer, before the flag that asked for it is released"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["spare_g81_flop_0"]
reason = "the host's request level, brought into vec_clk through a two-stage synchronizer so that the bridge's vector half can tell a request that the host still holds from a new one"

[[crossing]]
scheme = "reset"
from = ["vec_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each asserted asynchronously and released through two-stage reset synchronizers in its own clock, and passed to the other clock only through the bridge's release flags"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# FROZEN
# Release 1.5 is the bridge change on the routed block of release 1.4, which make builds again from release 1.3's
# commit and the FAIL_MASK change. The base layers keep every cell and its place, fill included, and the supply
# layers above Metal5 keep every shape. The logic item sees the four spare registers that the change takes and
# the registers whose inputs it joins. Those are listed by name, and the equivalence checks judge their function
# against the new RTL.
[frozen]
start = "$before.def"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_g81_flop_0", "spare_g8_flop_0", "spare_g12_flop_0", "spare_g2_flop_0", "u_reg_bridge.ack_level",
          "u_reg_bridge.bus_addr[0]", "u_reg_bridge.bus_addr[1]", "u_reg_bridge.bus_addr[2]",
          "u_reg_bridge.bus_addr[3]", "u_reg_bridge.bus_addr[4]", "u_reg_bridge.bus_addr[5]",
          "u_reg_bridge.bus_addr[6]", "u_reg_bridge.bus_addr[7]", "u_reg_bridge.bus_addr[8]",
          "u_reg_bridge.bus_addr[9]", "u_reg_bridge.bus_addr[10]", "u_reg_bridge.bus_addr[11]",
          "u_reg_bridge.bus_request", "u_reg_bridge.bus_state[0]", "u_reg_bridge.bus_state[1]",
          "u_reg_bridge.bus_write", "u_reg_bridge.bus_write_data[0]", "u_reg_bridge.bus_write_data[1]",
          "u_reg_bridge.bus_write_data[2]", "u_reg_bridge.bus_write_data[3]", "u_reg_bridge.bus_write_data[4]",
          "u_reg_bridge.bus_write_data[5]", "u_reg_bridge.bus_write_data[6]", "u_reg_bridge.bus_write_data[7]",
          "u_reg_bridge.bus_write_data[8]", "u_reg_bridge.bus_write_data[9]", "u_reg_bridge.bus_write_data[10]",
          "u_reg_bridge.bus_write_data[11]", "u_reg_bridge.bus_write_data[12]", "u_reg_bridge.bus_write_data[13]",
          "u_reg_bridge.bus_write_data[14]", "u_reg_bridge.bus_write_data[15]", "u_reg_bridge.bus_write_data[16]",
          "u_reg_bridge.bus_write_data[17]", "u_reg_bridge.bus_write_data[18]", "u_reg_bridge.bus_write_data[19]",
          "u_reg_bridge.bus_write_data[20]", "u_reg_bridge.bus_write_data[21]", "u_reg_bridge.bus_write_data[22]",
          "u_reg_bridge.bus_write_data[23]", "u_reg_bridge.bus_write_data[24]", "u_reg_bridge.bus_write_data[25]",
          "u_reg_bridge.bus_write_data[26]", "u_reg_bridge.bus_write_data[27]", "u_reg_bridge.bus_write_data[28]",
          "u_reg_bridge.bus_write_data[29]", "u_reg_bridge.bus_write_data[30]", "u_reg_bridge.bus_write_data[31]",
          "u_reg_bridge.port_state[0]", "u_reg_bridge.port_state[1]", "u_reg_bridge.read_held[0]",
          "u_reg_bridge.read_held[1]", "u_reg_bridge.read_held[2]", "u_reg_bridge.read_held[3]",
          "u_reg_bridge.read_held[4]", "u_reg_bridge.read_held[5]", "u_reg_bridge.read_held[6]",
          "u_reg_bridge.read_held[7]", "u_reg_bridge.read_held[8]", "u_reg_bridge.read_held[9]",
          "u_reg_bridge.read_held[10]", "u_reg_bridge.read_held[11]", "u_reg_bridge.read_held[12]",
          "u_reg_bridge.read_held[13]", "u_reg_bridge.read_held[14]", "u_reg_bridge.read_held[15]",
          "u_reg_bridge.read_held[16]", "u_reg_bridge.read_held[17]", "u_reg_bridge.read_held[18]",
          "u_reg_bridge.read_held[19]", "u_reg_bridge.read_held[20]", "u_reg_bridge.read_held[21]",
          "u_reg_bridge.read_held[22]", "u_reg_bridge.read_held[23]", "u_reg_bridge.read_held[24]",
          "u_reg_bridge.read_held[25]", "u_reg_bridge.read_held[26]", "u_reg_bridge.read_held[27]",
          "u_reg_bridge.read_held[28]", "u_reg_bridge.read_held[29]", "u_reg_bridge.read_held[30]",
          "u_reg_bridge.read_held[31]", "u_reg_bridge.reg_ack", "u_reg_bridge.reg_rdata[0]",
          "u_reg_bridge.reg_rdata[1]", "u_reg_bridge.reg_rdata[2]", "u_reg_bridge.reg_rdata[3]",
          "u_reg_bridge.reg_rdata[4]", "u_reg_bridge.reg_rdata[5]", "u_reg_bridge.reg_rdata[6]",
          "u_reg_bridge.reg_rdata[7]", "u_reg_bridge.reg_rdata[8]", "u_reg_bridge.reg_rdata[9]",
          "u_reg_bridge.reg_rdata[10]", "u_reg_bridge.reg_rdata[11]", "u_reg_bridge.reg_rdata[12]",
          "u_reg_bridge.reg_rdata[13]", "u_reg_bridge.reg_rdata[14]", "u_reg_bridge.reg_rdata[15]",
          "u_reg_bridge.reg_rdata[16]", "u_reg_bridge.reg_rdata[17]", "u_reg_bridge.reg_rdata[18]",
          "u_reg_bridge.reg_rdata[19]", "u_reg_bridge.reg_rdata[20]", "u_reg_bridge.reg_rdata[21]",
          "u_reg_bridge.reg_rdata[22]", "u_reg_bridge.reg_rdata[23]", "u_reg_bridge.reg_rdata[24]",
          "u_reg_bridge.reg_rdata[25]", "u_reg_bridge.reg_rdata[26]", "u_reg_bridge.reg_rdata[27]",
          "u_reg_bridge.reg_rdata[28]", "u_reg_bridge.reg_rdata[29]", "u_reg_bridge.reg_rdata[30]",
          "u_reg_bridge.reg_rdata[31]", "u_reg_bridge.request_level",
          "u_reg_bridge.u_vec_reset_cross.source_released"]
reason = "the bridge change takes four spare registers for the reg_req synchronizer, served_pending and strobe_skipped, and joins the new strobe, acknowledge, release and clear terms ahead of these registers: the strobe, the bus state machine and its read capture, the vector half's release flag, and the register half's state machine, held bus and read data, whose enables take its clear"
