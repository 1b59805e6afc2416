source [file join [file dirname [info script]] common.tcl]
load_stage 8_scan_stitch

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_trunk_layers
estimate_parasitics -placement

# REPAIR
# The shift enable reaches every scan flop and is held by case analysis in functional mode, so its net is
# buffered explicitly.
repair_design -case_ports
repair_timing -setup -skip_last_gasp

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage 9_detail_place
write_verilog $::env(FLOW_BUILD)/9_detail_place.v
