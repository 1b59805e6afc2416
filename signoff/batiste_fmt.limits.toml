# batiste-fmt sign-off limits, from the block specification

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the planned 30,000 instances

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_slew_ns = 1.0                  # data nets; clock nets are held to 0.5 ns by the SDC

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["vec_clk"]
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = ["vec_clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["strobe_*"]
modes = ["func"]
input_ns = [0.0, 4.25]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["edge_*"]
modes = ["func"]
output_ns = [0.0, 3.4]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20.0                     # lines to the timing verniers

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10.0

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10.0

# BENCH FIGURES
[[goal]]
figure = "bench_vectors_per_cycle"           # FIGURE vectors_per_cycle: sustained workload with loops, repeats and match exits
min = 1.0

[[goal]]
figure = "bench_max_strobe_to_edge_cycles"   # FIGURE strobe_to_edge_cycles: strobe sampled to first dependent edge code
max = 7

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"                      # die of 2012.64 x 1281.42 um around the 52%, 1.6:1 core
max = 2579040
