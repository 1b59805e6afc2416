# Worst setup path of each path class of the vector pipeline at the slow corner, with every stage of the data
# path and both clock paths written out, and one summary line a class: slack, data arrival, and the clock
# arrival at the launching register (late) and at the capturing one (early, without the period). The layout is a placed or routed stage database, timed
# with the placement's or the global route's estimate as PATH_PARASITICS says, or with a SPEF.
#
# PATH_DB          stage database
# PATH_PARASITICS  placement, global_routing, or the path of a slow-corner SPEF
# PATH_REPORT      report file; the summary goes to PATH_REPORT with .summary in place of .rpt
source [file join [file dirname [info script]] .. corners.tcl]
set ::clock_tree_built 1
load_corners $::env(PATH_DB)
read_sdc $::env(FUNC_SDC)
switch -- $::env(PATH_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default        { read_spef -corner slow $::env(PATH_PARASITICS) }
}

proc pins_of {cells pin} {
    return [get_pins -of_objects [get_cells $cells] -filter "name =~ $pin"]
}
proc registers {pattern} {
    return [get_cells -filter "is_sequential == 1" $pattern]
}
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# CLASSES
# Each class names its start and end points; an empty list leaves that side free.
set classes [list \
    strobe_port_to_compare       [list -from [get_ports strobe_*]] \
    compare_to_v                 [list -from [registers u_compare.*] -to [registers u_sequencer.v_*]] \
    decision_to_v                [list -from [registers u_sequencer.*] -to [registers u_sequencer.v_*]] \
    decision_to_prefetch_address [list -to [concat [pins_of u_prefetch.u_sram_*.u_macro A_ADDR*] [registers u_prefetch.consume_pointer*]]] \
    decision_to_replay_address   [list -to [concat [pins_of u_replay.u_sram.u_macro A_ADDR*] [registers u_replay.next_address*]]] \
    replay_dout_to_sequencer     [list -from [get_cells u_replay.u_sram.u_macro]] \
    prefetch_dout_to_registers   [list -from [get_cells u_prefetch.u_sram_*.u_macro]] \
    capture_dout_to_registers    [list -from [get_cells u_capture.u_sram.u_macro]] \
    timing_set_dout_to_formatter [list -from [get_cells u_formatter.u_sram_*.u_macro]] \
    formatter_to_deskew          [list -from [registers u_formatter.g_dout*] -to [registers u_formatter.*]] \
    edge_code_ports              [list -to [get_ports edge_*]] \
    fill_input_ports             [list -from [get_ports {fill_valid fill_data[*]}]] \
    fill_ready_port              [list -to [get_ports fill_ready]] \
    register_read_back           [list -to [registers u_regs.bus_read_data*]] \
    register_port_inputs         [list -from [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}] -to [get_clocks reg_clk]] \
    register_port_outputs        [list -to [get_ports {reg_ack reg_rdata[*]}]] \
    clock_gate_enables           [list -to [pins_of $gates GATE]] \
    sram_inputs                  [list -to [concat [pins_of u_*.u_sram*.u_macro A_*] [pins_of u_*.u_sram*.u_macro B_*]]] \
    all_vec_clk                  [list -to [get_clocks vec_clk]] \
]

proc clock_arrival {pin edge} {
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        return "   -  "
    }
    return [format "%6.3f" [get_property $pin $edge]]
}
# The capture clock's arrival at the capturing pin, early derate included, after the period; none at a port.
proc capture_arrival {path} {
    if {[get_property $path endpoint_clock] eq "" || [$path is_output_delay]} {
        return "   -  "
    }
    return [format "%6.3f" [expr {[$path target_clk_delay] * 1e9}]]
}
proc clock_pin {point} {
    set cell [get_cells -of_objects $point]
    if {$cell eq ""} {
        return ""
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    foreach name {A_CLK CLK} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin ne ""} {
            return $pin
        }
    }
    return ""
}

close [open $::env(PATH_REPORT) w]
set summary [open [regsub {\.rpt$} $::env(PATH_REPORT) .summary] w]
puts $summary [format "%-30s %8s %8s %8s %8s  %s" class slack arrival launch capture "start -> end"]
foreach {name options} $classes {
    set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
    if {[llength $paths] == 0} {
        error "path class $name matches no path"
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $summary [format "%-30s %8.3f %8.3f %8s %8s  %s -> %s" $name [get_property $path slack] \
        [get_property $path arrival] [clock_arrival [clock_pin $start] arrival_max_rise] \
        [capture_arrival $path] [get_full_name $start] [get_full_name $end]]
    set report [open $::env(PATH_REPORT) a]
    puts $report "PATH CLASS $name"
    close $report
    report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        -from $start -to $end -group_path_count 1 -endpoint_path_count 1 -no_line_splits >> $::env(PATH_REPORT)
}
close $summary
