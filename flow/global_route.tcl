source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/11_timing_repair.odb
set reports $::env(ROUTE_BUILD)/reports

# LAYER ADJUSTMENTS
# Metal2 and Metal3 carry most of the pin access, and keeping them loose in global routing shortens detailed
# routing far more than it costs in detours on Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ADJUST_UPPER)

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $reports/global_route_timing.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

save_route_stage 12_global_route
