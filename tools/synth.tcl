set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The cell library goes first because it sets the time unit, and the SRAM views follow.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only.
set_dont_use {sg13g2_sdf* sg13g2_dl*}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {vec_rst_n reg_rst_n}

# DESIGN
set parameters {}
if {$::env(COMPARE_DEPTH) ne ""} {
    set parameters [list -parameter COMPARE_DEPTH=$::env(COMPARE_DEPTH)]
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated gates stay as written, also where the enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates

synthesize -stages $out/stages
write_register_record $out/registers.tsv
write_netlist $out/$top.v

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
puts "clock gates kept: [llength $clock_gates]"
