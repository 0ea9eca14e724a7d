# the digitizer launches on bc_clk and its data arrives within 10.0 ns
set digitizer_inputs [get_ports {dig_sample[*] dig_bcr}]
set outside [at_mean_arrival bc_clk]
set_input_delay {*}$outside -max 10.0 $digitizer_inputs
set_input_delay {*}$outside -min 0.0 $digitizer_inputs
