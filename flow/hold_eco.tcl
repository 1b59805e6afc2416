source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_tree_built 1
set reports $::env(ROUTE_BUILD)/reports
set stage $::env(HOLD_ECO)
set target $::env(HOLD_ECO_TARGET)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# CORNERS
define_corners slow typ fast
foreach {corner libraries} [list slow $::env(SLOW_LIBS) typ $::env(TYP_LIBS) fast $::env(FAST_LIBS)] {
    foreach lib $libraries {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ROUTE_BUILD)/$::env(SIGNOFF_ECO).odb
read_sdc $::env(FUNC_SDC)
source $::env(RC_FILE)
uplevel #0 [list source $::flow_dir/longlife_ndr.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::clock_trunk_layers
uplevel #0 [list source $::env(ROUTE_HOOK)]
set_via_resistance
set block [ord::get_db_block]

# HOLD ENDS BY CLASS
# Each end below the target is put in the class that the hold cells are counted by. The launch and capture
# clock arrivals, the path delay and the library's hold time are kept with it, to show the cause.
proc end_class {path} {
    set pin [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
        return output_port
    }
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]} {
        return sram_input
    }
    switch [get_property $pin lib_pin_name] {
        SCD     { return scan_link }
        RESET_B { return reset_removal }
    }
    if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] > 0} {
        return input_port
    }
    return register_path
}

proc report_hold_ends {file} {
    set report [open $file w]
    puts $report [format "%-6s %-14s %-60s %8s %8s %8s %8s %8s" corner class endpoint slack launch capture path hold]
    foreach corner {slow typ fast} {
        set ends {}
        foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $::target] {
            set launch [get_property [lindex [get_property $path points] 0] arrival]
            set capture [expr {[$path target_clk_delay] * 1e9}]
            lappend ends [list $corner [end_class $path] [get_full_name [get_property $path endpoint]] \
                [get_property $path slack] $launch $capture [expr {[get_property $path arrival] - $launch}] \
                [expr {[$path margin] * 1e9}]]
        }
        foreach end [lsort -index 3 -real $ends] {
            puts $report [format "%-6s %-14s %-60s %8.4f %8.4f %8.4f %8.4f %8.4f" {*}$end]
        }
        puts "hold ends below $::target ns at $corner: [llength $ends]"
    }
    close $report
}

proc report_corner_slacks {file} {
    set report [open $file w]
    puts $report [format "setup_slow_wns %.4f" [worst_slack slow max]]
    foreach corner {slow typ fast} {
        puts $report [format "hold_%s_wns %.4f" $corner [worst_slack $corner min]]
    }
    close $report
}

# SIGN-OFF PARASITICS
# The start is timed with the sign-off's own extraction of it. The flow's extraction reads up to 25 ps more
# hold slack at the replay SRAM's data inputs, which would leave them short at sign-off. The constraints are
# read again on these parasitics, so that the port budgets refer to the register that the sign-off picks as
# nearest the mean clock arrival. Picked on the placement's estimate, it read 17 ps more hold at the ports.
foreach {corner name} $corner_names {
    read_spef -corner $corner $::env(HOLD_ECO_PARASITICS)/$name.spef
}
read_sdc $::env(FUNC_SDC)
report_corner_slacks $reports/hold_eco_before.rpt
report_hold_ends $reports/hold_eco_ends_before.rpt

# FILL REMOVAL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers

# REPAIR
# Only the ends below the margin get hold cells, and no cell goes where it would take setup below its margin.
# The start cells are held as they are, so that the repair only adds hold cells and no start cell changes size
# or place.
set cells [cell_snapshot]
set start_cells [get_cells *]
set_dont_touch $start_cells
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -setup_margin $::env(HOLD_ECO_SETUP_MARGIN) \
    {*}$::env(HOLD_REPAIR_OPTIONS)

# A hold buffer at a driver also takes over the driver's wire, and a buf_1 on a 190 um net round two timing-set
# SRAMs gave 1.15 ns of transition in the first full layout of release 2.0. The new cells' nets are repaired for
# the limits with the start cells still held, and hold is repaired once more behind any cell that this sized up.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -setup_margin $::env(HOLD_ECO_SETUP_MARGIN) \
    {*}$::env(HOLD_REPAIR_OPTIONS)
unset_dont_touch $start_cells
set_dont_touch [get_cells spare_*]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/hold_eco_limits.rpt

# ADDED CELLS
# Each new cell is counted under the class of the end that it pads: the chain of buffers is followed forward
# to the pin or port that ends the path, and back to its start for paths from an input port.
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc chain_end {inst} {
    while {1} {
        set output [lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
        set net [$output getNet]
        if {[llength [$net getBTerms]] > 0} {
            return output_port
        }
        set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        set next ""
        foreach load $loads {
            if {[is_buffer [$load getInst]]} {
                set next [$load getInst]
            } else {
                set master [[[$load getInst] getMaster] getName]
                set pin [[$load getMTerm] getName]
                if {[string match RM_* $master]} {
                    return sram_input
                }
                switch $pin {
                    SCD     { return scan_link }
                    RESET_B { return reset_removal }
                }
                return register_path
            }
        }
        if {$next eq ""} {
            return unknown
        }
        set inst $next
    }
}

proc chain_start_is_port {inst} {
    while {[is_buffer $inst]} {
        set input [lindex [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]
        set net [$input getNet]
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [lindex [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
    }
    return 0
}

proc new_cell_class {inst} {
    set class [chain_end $inst]
    if {$class eq "register_path" && [chain_start_is_port $inst]} {
        return input_port
    }
    return $class
}

set added {}
set report [open $reports/hold_eco_cells.rpt w]
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} continue
    set class [new_cell_class $inst]
    dict incr added "$class [[$inst getMaster] getName]"
    puts $report [format "%-40s %-16s %s" [$inst getName] [[$inst getMaster] getName] $class]
}
close $report
foreach key [lsort [dict keys $added]] {
    puts "added $key: [dict get $added $key]"
}

# LEGALIZATION AND REROUTE
legalize_and_route $cells {} $reports/hold_eco_drc.rpt
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && ![unchanged $cells $inst]} {
        puts "start cell moved or resized: $name"
        incr moved
    }
}
if {$moved > 0} {
    error "$moved start cells moved or resized"
}
set across [clock_gates_across_srams]
if {[llength $across] > 0} {
    error "after the hold ECO [llength $across] clock gates drive pins across an SRAM, first [lindex $across 0]"
}
check_antennas -report_file $reports/hold_eco_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

save_route_stage $stage
write_verilog -remove_cells $fill_cells $::env(FINAL_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill_cells [file rootname $::env(FINAL_NETLIST)]_power.v

# EXTRACTED TIMING
# The flow's own extraction, scaled for each corner as the sign-off does. The sign-off slack run is the
# measure of the result.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_BUILD)/$stage.spef
set file [open $::env(ROUTE_BUILD)/$stage.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set file [open $::env(ROUTE_BUILD)/${stage}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $::env(ROUTE_BUILD)/${stage}_$corner.spef
}
read_sdc $::env(FUNC_SDC)
report_corner_slacks $reports/hold_eco_after.rpt
report_hold_ends $reports/hold_eco_ends_after.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/hold_eco_setup.rpt
foreach corner {slow typ fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -digits 3 \
        > $reports/hold_eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/hold_eco_limits_after.rpt
report_design_area > $reports/hold_eco_area.rpt
