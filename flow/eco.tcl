source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/13_detail_route.odb
set reports $::env(ROUTE_BUILD)/reports
set block [ord::get_db_block]

read_extracted $::env(ROUTE_BUILD)/13_detail_route
report_timing_summary $reports/eco_before.rpt

# REPAIR
# Cells that the repair leaves as they were are locked while new and resized cells are legalized, so that
# the routed wires around them stay valid.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# REROUTE
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

read_extracted $::env(ROUTE_BUILD)/14_eco
report_timing_summary $reports/eco_after.rpt

save_route_stage 14_eco
