source [file join [file dirname [info script]] common.tcl]
load_stage 9_1_spare_cells

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $clock_trunk_layers
estimate_parasitics -placement

set reports $::env(FLOW_BUILD)/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.rpt
report_design_area > $reports/placed_area.rpt

# WORST PATHS
set summary [open $reports/placed_summary.rpt w]
puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
# Path pins run from the endpoint back to the clock source, so the data path starts after the last register
# clock pin. The SRAM read data paths have no logic and fill the top of the list, so the worst paths through
# logic are listed as well.
set listed 0
set logic 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set start 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
        if {[get_property [lindex $pins $index] is_register_clock]} {
            set start [expr {$index + 1}]
        }
    }
    set data [lrange $pins $start end]
    set depth [llength [lmap pin [lrange $data 1 end] {expr {[$pin is_driver] ? $pin : [continue]}}]]
    set line [format "slack %.3f depth %d from %s to %s" [sta::time_sta_ui [$path_end slack]] $depth \
        [get_full_name [lindex $data 0]] [get_full_name [lindex $data end]]]
    if {$listed < 20} {
        puts $summary "path $line"
        incr listed
    }
    if {$depth >= 3 && $logic < 20} {
        puts $summary "logic path $line"
        if {$logic == 0} {
            report_checks -to [lindex $data end] -fields {fanout} -digits 3 > $reports/placed_logic_path.rpt
        }
        incr logic
    }
}
close $summary
