include = ["signoff/batiste_fmt.limits.toml", "signoff/decks_$decks.toml"]
design = "design.json"

# Release 1.4 is the metal-only change on the routed block of release 1.3. A fault run reads a broken copy of
# the layout. The decks' settings come from a file of their own, so that the kit's extra rules can run alone.
[vars]
layout = "build/flow/route/19_metal_eco"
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
# Release 1.4 is the metal-only change of FAIL_MASK on the routed block of release 1.3, which make builds again
# from that release's commit. The base layers keep every cell and its place, fill included, and the supply
# layers above Metal5 keep every shape. The logic item sees the eight spare registers that now hold the mask
# and the registers whose inputs the change joins: the read data of bits 7 to 0 and the compare results. Those
# are listed by name, and the equivalence checks judge their function against the new RTL.
[frozen]
start = "build/release_1.3/batiste_fmt_1.3.def"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_readback_flop_2", "spare_readback_flop_3", "spare_flags_flop_2", "spare_flags_flop_3",
          "spare_g26_flop_0", "spare_g30_flop_0", "spare_g34_flop_0", "spare_g35_flop_0",
          "u_regs.bus_read_data[0]", "u_regs.bus_read_data[1]", "u_regs.bus_read_data[2]",
          "u_regs.bus_read_data[3]", "u_regs.bus_read_data[4]", "u_regs.bus_read_data[5]",
          "u_regs.bus_read_data[6]", "u_regs.bus_read_data[7]", "u_compare.result_mask[0]",
          "u_compare.result_mask[1]", "u_compare.result_mask[2]", "u_compare.result_mask[3]",
          "u_compare.result_mask[4]", "u_compare.result_mask[5]", "u_compare.result_mask[6]",
          "u_compare.result_mask[7]", "u_compare.result_valid"]
reason = "the FAIL_MASK change takes spare registers for the mask and joins the read-back and the gating at the inputs of these registers"
