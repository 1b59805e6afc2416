source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/11_scan_order.odb

# The clock tree and the long nets are timed on a global route, which placement estimates misjudge by up to
# 0.4 ns on clock paths, and hold repair depends on the clock arrivals.
set_layer_adjustments
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
set reports $::env(ROUTE_BUILD)/reports
report_timing_summary $reports/repair_before.rpt

# SETUP AT SLOW
# The repair leaves nets that case analysis holds constant, which would keep the shift enable tree
# from its slew repair. Sign-off checks that tree in both modes, so the case is lifted meanwhile.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# SRAM INPUT HOLD
# SRAM inputs need 0.6 to 1.0 ns of hold at slow, more than the global margin gives. Each SRAM input that
# misses its own margin gets delay cells at the first load pin behind the launching register, which puts the
# delay ahead of any fanout and, on the prefetch and replay addresses, on the candidate inputs of the final
# multiplexer, or at the SRAM pin itself where that pin has more setup slack. At 8.0 ns the first load behind
# V is also the start of the decision loop, and a delay cell there took 0.685 ns of it (run 141); the replay
# SRAM's data pins, which V also feeds, have slack to spare. A pin is padded only where its setup slack covers
# the delay, so the decision path keeps its margin and any pin left over goes to the global hold repair.
set sram_margin $::env(SRAM_HOLD_MARGIN)
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] \
    -filter "direction == input && name !~ *CLK && name !~ *BIST* && name !~ *DLY"]

proc entry_pin {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    set clock_index -1
    for {set index 0} {$index < [llength $pins]} {incr index} {
        if {[get_property [lindex $pins $index] is_register_clock]} {
            set clock_index $index
        }
    }
    return [lindex $pins [expr {min($clock_index + 2, [llength $pins] - 1)}]]
}

set padded 0
set skipped 0
foreach pin $sram_inputs {
    for {set round 0} {$round < 4} {incr round} {
        set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
        if {$path_end eq "" || [get_property $path_end slack] >= $sram_margin} break
        set missing [expr {$sram_margin - [get_property $path_end slack]}]
        set delay_cell [expr {$missing > 0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        set delay [expr {$missing > 0.3 ? 0.7 : 0.4}]
        set entry [entry_pin $path_end]
        if {[get_property $pin slack_max] > [get_property $entry slack_max]} {
            set entry $pin
        }
        if {[get_property $entry slack_max] < $delay + $::env(SETUP_MARGIN)} {
            incr skipped
            break
        }
        insert_buffer -buffer_cell $delay_cell -load_pins $entry -buffer_name hold_sram -net_name hold_sram_net
        incr padded
    }
}
puts "SRAM hold: $padded delay cells, $skipped pins left to the global repair"

# HOLD AT SLOW AND FAST
# The router's repair can also pad ends that meet the margin narrowly, and then put 742 buffers on 48 failing
# ends, most of them on edge code outputs and scan links that met hold. HOLD_REPAIR_OPTIONS, from the tool
# include, holds the repair to the ends that miss the margin.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_timing_summary $reports/repair_after.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/repair_hold.rpt
report_checks -path_delay min -to $sram_inputs -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
    > $reports/repair_sram_hold.rpt
report_design_area > $reports/repair_area.rpt

save_route_stage 12_timing_repair
