# rst_n and hresetn are asynchronous pins that reach only the reset synchronizers
# (in scan_mode they bypass them, which the case analysis removes here)
set reset_inputs [get_ports {rst_n hresetn}]

# the bound starts at the pins; the clock named here only gives the paths a
# start time, since both resets are asynchronous to every clock
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock hclk [get_ports hresetn]

# their wires are bounded to one core_clk period, which keeps them short
set_max_delay 9.98 -ignore_clock_latency -from $reset_inputs
# the synchronizers take them asynchronously, so there is no hold relation
set_false_path -hold -from $reset_inputs
