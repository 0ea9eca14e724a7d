# the tester drives and strobes every pin on scan_clk, with a fifth of the period each way
set tester_inputs [get_ports {scan_in[*] rst_n hresetn dig_sample[*] dig_bcr ahb_sel ahb_addr[*] ahb_trans[*]
                               ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set tester_outputs [all_outputs]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 10.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs
