source [file join [file dirname [info script]] common.tcl]
load_stage 8_scan_stitch
set block [ord::get_db_block]

# CHANNELS
# Hard blockages over the soft channel blockages keep the buffers of the repairs, the clock tree and the hold
# repair out of the channels, which the global placer has already left empty.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    create_blockage -region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

source $flow_dir/tie_cells.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_trunk_layers
estimate_parasitics -placement

# REPAIR
# Every port that switches gets its own buffer, as sign-off asks. The shift enable reaches every scan flop
# and is held by case analysis in functional mode, so its net is buffered explicitly.
buffer_ports
repair_design -case_ports
repair_timing -setup -skip_last_gasp

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage 9_detail_place
write_verilog $::env(FLOW_BUILD)/9_detail_place.v
