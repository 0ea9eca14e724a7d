# bus ports, 10 ns in and out of hclk
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# handshake with the core
set pll_clocks [get_clocks {bc_clk core_clk bc2x_clk fmt_clk}]

# hclk is asynchronous to the pll clocks. Every path between them ends on a two-flop
# synchronizer or on held data that a synchronized request or acknowledge qualifies,
# so it is bounded to one core_clk period rather than timed: the held word then settles
# at least one destination cycle before its qualifier leaves the synchronizer.
set_max_delay 9.98 -ignore_clock_latency -from [get_clocks hclk] -to $pll_clocks
set_max_delay 9.98 -ignore_clock_latency -from $pll_clocks -to [get_clocks hclk]

# asynchronous clocks have no hold relation; the bounds above stay in force
set_false_path -hold -from [get_clocks hclk] -to $pll_clocks
set_false_path -hold -from $pll_clocks -to [get_clocks hclk]
