# CLOCKS
create_clock -name vec_clk -period 40.0 [get_ports vec_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds the shift enable and the test mode high, which opens every clock gate and makes each reset
# synchronizer pass its pin straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# LONG-LIFE MARGINS
source [file join [file dirname [info script]] longlife.sdc]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports edge_*]

source /opt/signoff/sdc.tcl
set vec_timing [at_mean_arrival vec_clk]
set reg_timing [at_mean_arrival reg_clk]

# VEC_CLK PORTS
set vec_inputs [get_ports {strobe_* fill_valid fill_data[*] scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set vec_outputs [get_ports {fill_ready edge_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$vec_timing -max 10.0 $vec_inputs
set_input_delay {*}$vec_timing -min 0.0 $vec_inputs
set_output_delay {*}$vec_timing -max 10.0 $vec_outputs
set_output_delay {*}$vec_timing -min 0.0 $vec_outputs

# REG_CLK PORTS
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_timing -max 10.0 $reg_inputs
set_input_delay {*}$reg_timing -min 0.0 $reg_inputs
set_output_delay {*}$reg_timing -max 10.0 $reg_outputs
set_output_delay {*}$reg_timing -min 0.0 $reg_outputs

# The shift enable reaches the reg_clk chain too.
set_input_delay {*}$reg_timing -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_timing -min 0.0 -add_delay [get_ports scan_en]

# CLOCK CROSSINGS
# The chains never mix clocks, and functional crossings go through the register bridge's synchronizers, so one
# vec_clk period bounds them here as in functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks vec_clk] -to [get_clocks reg_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks vec_clk]
# Hold is not checked between the two clocks, because the synchronizers accept any arrival.
set_false_path -hold -from [get_clocks vec_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks vec_clk]

# ASYNCHRONOUS RESETS
# The resets are timed from the pin, with no outside delay, so that the maximum delay below bounds the wire and
# buffers to the synchronizers alone.
set_input_delay {*}$vec_timing 0.0 [get_ports vec_rst_n]
set_input_delay {*}$reg_timing 0.0 [get_ports reg_rst_n]

# Through the synchronizer bypass both resets reach every flop, and the tester holds them inactive while it shifts,
# so one vec_clk period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {vec_rst_n reg_rst_n}]
# The tester changes a reset only with the clocks stopped.
set_false_path -hold -from [get_ports {vec_rst_n reg_rst_n}]
