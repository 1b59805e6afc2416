include = ["signoff/batiste_fmt.limits.toml", "signoff/decks_$decks.toml"]
design = "design.json"

# Release 2.0 is a full layout of the RTL at the 125 MHz grade. Its outline, ports, pins and pin order are those of
# release 1.3, whose routed block is built again for the frozen check. A fault run reads a broken copy of the
# layout. The decks' settings come from a file of their own, so that the kit's extra rules can run alone.
[vars]
layout = "build/flow/route/18_hold_eco"
before = "build/release_1.3/batiste_fmt_1.3"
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
to = ["u_reg_bridge.u_reg_req_sync.meta"]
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
# The chip's floorplan places release 2.0 where release 1.5 stood, so the outline, ports, pins and pin order stay
# those of release 1.3, which the two metal-only changes kept. Cells and wiring are new.
[frozen]
start = "$before.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a full layout of the RTL at 125 MHz in the outline, pins and pin order that the chip's floorplan gives release 1.5"

# GOALS
# The 125 MHz grade.
[[goal]]
figure = "period_vec_clk_ns"
max = 8.0
