# CLOCKS
# The vector clock's period is the speed grade: 8.0 ns for the 125 MHz grade of release 2.0, and 8.5 ns for
# the 117.6 MHz grade of the earlier releases, which a timing run selects with VEC_PERIOD=8.5 in its environment.
# Every bound below that follows the vector clock is written in this variable.
if {[info exists ::env(VEC_PERIOD)]} {
    set vec_period $::env(VEC_PERIOD)
} else {
    set vec_period 8.0
}
create_clock -name vec_clk -period $vec_period [get_ports vec_clk]
create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# The tester ties scan shift and test mode off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# LONG-LIFE MARGINS
source [file join [file dirname [info script]] longlife.sdc]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports edge_*]

source /opt/signoff/sdc.tcl
set vec_timing [at_mean_arrival vec_clk]
set reg_timing [at_mean_arrival reg_clk]

# VEC_CLK STROBE INTERFACE
set_input_delay {*}$vec_timing -max 4.25 [get_ports strobe_*]
set_input_delay {*}$vec_timing -min 0.0 [get_ports strobe_*]

# VEC_CLK FILL INTERFACE
set_input_delay {*}$vec_timing -max 3.8 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$vec_timing -min 0.0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$vec_timing -max 3.8 [get_ports fill_ready]
set_output_delay {*}$vec_timing -min 0.0 [get_ports fill_ready]

# VEC_CLK EDGE INTERFACE
set_output_delay {*}$vec_timing -max 3.4 [get_ports edge_*]
set_output_delay {*}$vec_timing -min 0.0 [get_ports edge_*]

# VEC_CLK SCAN PORTS
set vec_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set vec_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$vec_timing -max 4.25 $vec_scan_inputs
set_input_delay {*}$vec_timing -min 0.0 $vec_scan_inputs
set_output_delay {*}$vec_timing -max 4.25 $vec_scan_outputs
set_output_delay {*}$vec_timing -min 0.0 $vec_scan_outputs

# REG_CLK REGISTER PORT
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_timing -max 10.0 $reg_inputs
set_input_delay {*}$reg_timing -min 0.0 $reg_inputs
set_output_delay {*}$reg_timing -max 10.0 $reg_outputs
set_output_delay {*}$reg_timing -min 0.0 $reg_outputs

# REG_CLK SCAN CHAIN
set_input_delay {*}$reg_timing -max 12.5 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_timing -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_timing -max 12.5 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_timing -min 0.0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# The register bridge holds address, data and write enable stable behind a synchronized request level, and the
# acknowledge returns the same way, so one vec_clk period bounds the skew between the held bits.
set_max_delay $vec_period -ignore_clock_latency -from [get_clocks vec_clk] -to [get_clocks reg_clk]
set_max_delay $vec_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks vec_clk]
# Hold is not checked between the two clocks, because the synchronizers accept any arrival.
set_false_path -hold -from [get_clocks vec_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks vec_clk]
# reg_req also reaches the synchronizer that tells the bridge's vec_clk half whether the host still holds its
# request. That path starts after the host's 10.0 ns budget, so its bound is one vec_clk period after it.
set_max_delay [expr {10.0 + $vec_period}] -ignore_clock_latency -from [get_ports reg_req] -to [get_clocks vec_clk]

# ASYNCHRONOUS RESETS
# The resets are timed from the pin, with no outside delay, so that the maximum delay below bounds the wire and
# buffers to the synchronizers alone.
set_input_delay {*}$vec_timing 0.0 [get_ports vec_rst_n]
set_input_delay {*}$reg_timing 0.0 [get_ports reg_rst_n]

# Both resets assert at any time and are released through reset synchronizers in each clock, so their paths are
# bounded by one vec_clk period instead of a port budget.
set_max_delay $vec_period -ignore_clock_latency -from [get_ports {vec_rst_n reg_rst_n}]
# The raw reset reaches only synchronizer flops, which tolerate any arrival relative to the clock.
set_false_path -hold -from [get_ports {vec_rst_n reg_rst_n}]
