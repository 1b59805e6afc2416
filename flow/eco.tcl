source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/14_detail_route.odb
set reports $::env(ROUTE_BUILD)/reports
set block [ord::get_db_block]

read_extracted $::env(ROUTE_BUILD)/14_detail_route
report_timing_summary $reports/eco_before.rpt

# REPAIR ROUNDS
# Cells that the repair leaves as they were are locked while new and resized cells are legalized, so that
# the routed wires around them stay valid. The repair judges the rerouted wires only by estimate, so a round
# that still misses on the extracted block is followed by another, three at most.
proc timing_met {} {
    return [expr {[worst_slack slow max] >= 0 && [worst_slack slow min] >= 0 && [worst_slack fast min] >= 0}]
}

for {set round 1} {$round <= 3 && ($round == 1 || ![timing_met])} {incr round} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    # The repair leaves nets that case analysis holds constant, which would keep the shift enable tree
    # from its slew repair. Sign-off checks that tree in both modes, so the case is lifted meanwhile.
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)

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

    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    read_extracted $::env(ROUTE_BUILD)/15_eco
    report_timing_summary $reports/eco_round_$round.rpt
}
check_antennas -report_file $reports/eco_antennas.rpt
report_timing_summary $reports/eco_after.rpt

save_route_stage 15_eco
