source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/15_final.odb
set reports $::env(ROUTE_BUILD)/reports
set block [ord::get_db_block]
set stage $::env(FINAL_STAGE)

# VIA RESISTANCE
# The platform's RC settings give the cut layers a tenth of the technology LEF's resistance, and the
# extraction takes the layer values. Sign-off extracts with the LEF's own values, so they are put back
# here. Without them the gated clock nets, which climb to the trunk layers at every pin, read up to
# five times too light and hold at the fast corner looks 0.1 ns better than sign-off finds it.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# CELL SNAPSHOT AND REROUTE
proc cell_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
    }
    return $cells
}

proc unchanged {cells inst} {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    return [expr {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] $x $y]}]
}

# Cells that the edit left as they were are locked while the others are legalized, so that the routed wires
# around them stay valid. Every net on a new, resized or moved cell then loses its wire, so that the router
# connects the new pins rather than keeping a route to the old ones.
proc legalize_and_route {cells nets drc_report} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $cells $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    foreach inst [$::block getInsts] {
        if {[unchanged $cells $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "nets to reroute: [llength $nets]"

    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}

# FILL REMOVAL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers

# GATE SPLITS
# A few gate copies still drive leaf buffers on both sides of an SRAM. The trunk rule holds their nets to
# Metal4 and Metal5, which cannot cross the SRAM, so each such net runs around it for about a millimetre
# and its far registers are clocked about 0.3 ns late. The far leaves get a copy of the gate of their own,
# with its driver and buffer as the tree stage builds them, clocked from the nearest ungated leaf buffer on
# their side.
set macro_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc across_macro {from to} {
    lassign $from x_from y_from
    lassign $to x_to y_to
    foreach box $::macro_boxes {
        lassign $box x_low y_low x_high y_high
        if {$x_high > min($x_from, $x_to) && $x_low < max($x_from, $x_to)
            && $y_low >= min($y_from, $y_to) && $y_high <= max($y_from, $y_to)} {
            return 1
        }
    }
    return 0
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc add_cell {name master location input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    $net setNonDefaultRule [$::block findNonDefaultRule $::clock_trunk_rule]
    set input_pin [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set output_pin [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]
    [$inst findITerm $input_pin] connect $input
    [$inst findITerm $output_pin] connect $net
    return $inst
}

set cells [cell_snapshot]
global_route -start_incremental
set split_nets {}
foreach name $::env(SPLIT_CLOCK_GATES) {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "no clock gate $name"
    }
    set buffer [$block findInst clock_gate_buffer_$name]
    set gated_net [[$buffer findITerm X] getNet]
    set far {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal] && [across_macro [pin_point [$buffer findITerm X]] [pin_point $iterm]]} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} {
        puts "$name drives no leaf across an SRAM and is left as it is"
        continue
    }
    set points [lmap iterm $far {pin_point $iterm}]
    set center [list [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
                     [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]]

    set source {}
    set distance inf
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_leaf_\d+_clock_tap_} [$inst getName]]} continue
        set output [$inst findITerm X]
        set point [pin_point $output]
        set apart [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
        if {$apart < $distance && ![across_macro $point $center]} {
            set source $output
            set distance $apart
        }
    }
    if {$source eq ""} {
        error "no ungated leaf buffer lies on the far side of $name"
    }

    set split clock_gate_split_$name
    set driver [add_cell clock_gate_driver_$split sg13g2_buf_4 $center [$source getNet]]
    set copy [add_cell $split sg13g2_slgcp_1 $center [[$driver findITerm X] getNet]]
    foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set split_buffer [add_cell clock_gate_buffer_$split sg13g2_buf_8 $center [[$copy findITerm GCLK] getNet]]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect [[$split_buffer findITerm X] getNet]
    }
    lappend split_nets $gated_net [$source getNet] [[$copy findITerm GATE] getNet] [[$copy findITerm SCE] getNet]
    puts [format "%s: %d leaves split off, clocked from %s, %.1f um away" $name [llength $far] \
        [[$source getInst] getName] [microns $distance]]
}

# The new trunk nets need the trunk layers too.
if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}
legalize_and_route $cells $split_nets $reports/signoff_eco_split_drc.rpt

# TIMING BEFORE THE REPAIR
# The split is routed before anything is extracted, because the timer refuses a new pin on an extracted
# net and the extraction refuses cells that are not yet legal.
read_extracted $::env(ROUTE_BUILD)/${stage}_split
report_timing_summary $reports/signoff_eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/signoff_eco_limits_before.rpt

# REPAIR
set cells [cell_snapshot]
global_route -start_incremental

# The repair leaves nets that case analysis holds constant, so the case on the scan enables is lifted
# while slew and load are repaired.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# A hold buffer that lands far from its load can break a pin's slew limit, as one did at an SRAM data
# input, so the limits are repaired once more after the hold cells are in.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

legalize_and_route $cells {} $reports/signoff_eco_drc.rpt
check_antennas -report_file $reports/signoff_eco_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

save_route_stage $stage
write_verilog -remove_cells $fill_cells $::env(ROUTE_BUILD)/$::env(DESIGN)_eco.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(ROUTE_BUILD)/$::env(DESIGN)_eco_power.v

# EXTRACTED TIMING
read_extracted $::env(ROUTE_BUILD)/$stage
report_timing_summary $reports/signoff_eco_after.rpt
report_clock_summary $reports/signoff_eco_clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/signoff_eco_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/signoff_eco_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/signoff_eco_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/signoff_eco_limits.rpt
report_design_area > $reports/signoff_eco_area.rpt
