source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/12_timing_repair.odb
set reports $::env(ROUTE_BUILD)/reports

set_layer_adjustments

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $reports/global_route_timing.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

save_route_stage 13_global_route
