source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/16_final.odb
set reports $::env(ROUTE_BUILD)/reports
set block [ord::get_db_block]
set stage $::env(SIGNOFF_ECO)
set_via_resistance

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
