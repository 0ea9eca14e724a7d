# Kingaroy-TPP: limits of the specification (one flat level)
kind = "block"
kit = "sky130hd"
cells = 80000                       # ceiling: twice the 40,000 that synthesis gives at LANES = 6

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "met4"                  # signals on met1 to met4
top_supply_layer = "met5"           # the chip's straps

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0

# clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func10g", "func5g"]
period_ns = 9.98
uncertainty_ns = [0.05, 0.2994]

[[timing.clock]]
name = "bc_clk"
modes = ["func10g", "func5g"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.7485]

[[timing.clock]]
name = "bc2x_clk"
modes = ["func10g", "func5g"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37425]

[[timing.clock]]
name = "fmt_clk"
modes = ["func10g"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37425]

[[timing.clock]]
name = "fmt_clk"
modes = ["func5g"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.7485]

[[timing.clock]]
name = "hclk"
modes = ["func10g", "func5g"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# ports: delays count from the mean clock arrival at the port registers
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "dig_*"
modes = ["func10g", "func5g"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ser_*"
modes = ["func10g"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "ser_*"
modes = ["func5g"]
output_ns = [0.0, 11.2]

[[timing.port]]
name = "ahb_*"
modes = ["func10g", "func5g"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput and latency from the testbench's FIGURE lines
[[goal]]
figure = "bench_lane_towers_per_crossing"
min = 4.0

[[goal]]
figure = "bench_max_latency_crossings"
max = 12

[[goal]]
figure = "latency_mode_difference"
value = "bench_max_latency_crossings - bench_min_latency_crossings"
max = 0

# outline fixed at RTL freeze: the smallest 4:1 strip that holds the macro
# rows (4994.22 x 1248.48 um), since 56% of the free area needs less than the
# macros take
[[goal]]
figure = "die_area_um2"
max = 6235184
