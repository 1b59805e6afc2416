source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/16_final.odb
set reports $::env(ROUTE_BUILD)/reports
set block [ord::get_db_block]
set stage $::env(SIGNOFF_ECO)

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

# GATES ACROSS SRAMS
# The clock tree stage keeps every gate copy on one side of the SRAMs, and stops when it cannot. The repair
# below could still move a register, so the block is queried again before the sign-off parasitics are read.
set across [clock_gates_across_srams]
if {[llength $across] > 0} {
    error "[llength $across] clock gates drive pins across an SRAM, first [lindex $across 0]"
}
puts "clock gates that drive pins across an SRAM: none"

# TIMING BEFORE THE REPAIR
read_extracted $::env(ROUTE_BUILD)/${stage}_before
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)

# A hold buffer that lands far from its load can break a pin's slew limit, as one did at an SRAM data
# input, so the limits are repaired once more after the hold cells are in.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

legalize_and_route $cells {} $reports/signoff_eco_drc.rpt
set across [clock_gates_across_srams]
if {[llength $across] > 0} {
    error "after the repair [llength $across] clock gates drive pins across an SRAM, first [lindex $across 0]"
}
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
