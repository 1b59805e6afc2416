source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/13_global_route.odb
set reports $::env(ROUTE_BUILD)/reports

detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -verbose 1

# ANTENNAS
# Diodes added after routing need their own wires, so each round ends with another detailed route.
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}
check_antennas -report_file $reports/route_antennas.rpt

read_extracted $::env(ROUTE_BUILD)/14_detail_route
report_timing_summary $reports/route_timing.rpt
report_clock_summary $reports/route_clocks.rpt

save_route_stage 14_detail_route
