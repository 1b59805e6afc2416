source [file join [file dirname [info script]] common.tcl]

# VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# NETLIST AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)
source $::env(RC_FILE)

# LONG-LIFE ROUTING RULE
source $flow_dir/longlife_ndr.tcl

report_design_area
save_stage 1_setup
