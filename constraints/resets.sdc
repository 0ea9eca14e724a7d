# rst_n and hresetn are asynchronous pins that reach only the reset synchronizers
# (in scan_mode they bypass them, which the case analysis removes here). Their wires
# are bounded to one core_clk period and carry no hold check.
set reset_inputs [get_ports {rst_n hresetn}]
set_max_delay 9.98 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
