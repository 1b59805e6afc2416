source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 belongs to the chip, so the block pins are the TopMetal1 straps. The cell rails join TopMetal1
# through via stacks, and Metal5 is left to signals outside the SRAMs.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch $::env(CORE_STRAP_PITCH) -offset 20.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run north-south on Metal4 with VDD! and VDDARRAY! in separate bands, so the Metal5
# straps over each macro are dense enough that both bands get crossings.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.6 -pitch $::env(MACRO_STRAP_PITCH) -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# CHECKS
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 6_grid
