source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners $::env(ROUTE_BUILD)/$::env(FINISH_FROM).odb
set reports $::env(ROUTE_BUILD)/reports

# FILL
# Decap cells placed after routing break the Metal1 spacing rules, so the gaps get plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

save_route_stage 16_final
write_verilog -remove_cells $fill_cells $::env(ROUTE_BUILD)/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(ROUTE_BUILD)/$::env(DESIGN)_power.v

# EXTRACTED TIMING
read_extracted $::env(ROUTE_BUILD)/16_final
report_timing_summary $reports/final_timing.rpt
report_clock_summary $reports/final_clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/final_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_design_area > $reports/final_area.rpt
