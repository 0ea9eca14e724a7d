# functional modes
if {$constraint_mode in {func10g func5g}} {
  create_clock -name bc_clk -period 24.95 -waveform {0 12.475} [get_ports bc_clk]
  create_clock -name core_clk -period 9.98 -waveform {0 4.99} [get_ports core_clk]
  create_clock -name bc2x_clk -period 12.475 -waveform {0 6.2375} [get_ports bc2x_clk]
  create_clock -name hclk -period 20.0 -waveform {0 10.0} [get_ports hclk]

  # test multiplexers pass the functional clocks
  set_case_analysis 0 [get_ports scan_mode]
  # clock gates follow their enables and flops take their functional data
  set_case_analysis 0 [get_ports scan_en]
  # the scan flops' SCD setup checks ignore SCE, so scan_in would stay live at
  # the chain heads; the flops ignore it while scan_en is low
  set_case_analysis 0 [get_ports {scan_in[*]}]

  # fmt switch
  if {$constraint_mode eq "func10g"} {
    # 10.24 Gb/s runs the switch on its bc2x_clk leg; holding the leg gates keeps the
    # enable flops out of the clock's path, and leaves the rate change to simulation
    set_case_analysis 1 [get_pins u_clocks.u_fmt_bc2x_nand/B]
    set_case_analysis 0 [get_pins u_clocks.u_fmt_bc_nand/B]
    set fmt_master bc2x_clk
    set fmt_setup 0.37425
  } else {
    # 5.12 Gb/s runs the switch on its bc_clk leg, held as in func10g
    set_case_analysis 0 [get_pins u_clocks.u_fmt_bc2x_nand/B]
    set_case_analysis 1 [get_pins u_clocks.u_fmt_bc_nand/B]
    set fmt_master bc_clk
    set fmt_setup 0.7485
  }
  # fmt_clk is the live leg at the switch output; -combinational keeps its source
  # latency on the gates and off the enable flops
  create_generated_clock -name fmt_clk -source [get_ports $fmt_master] -master_clock $fmt_master \
    -divide_by 1 -combinational [get_pins u_clocks.u_fmt_nand/Y]

  # uncertainty: setup 3% of each period
  set_clock_uncertainty -setup 0.7485 [get_clocks bc_clk]
  set_clock_uncertainty -setup 0.2994 [get_clocks core_clk]
  set_clock_uncertainty -setup 0.37425 [get_clocks bc2x_clk]
  set_clock_uncertainty -setup $fmt_setup [get_clocks fmt_clk]
  set_clock_uncertainty -setup 0.6 [get_clocks hclk]
}

# shift
if {$constraint_mode eq "shift"} {
  create_clock -name scan_clk -period 50.0 -waveform {0 25.0} [get_ports scan_clk]

  # scan_clk drives every tree through the test multiplexers, and the switch stays on its bc_clk leg
  set_case_analysis 1 [get_ports scan_mode]
  # every chain shifts
  set_case_analysis 1 [get_ports scan_en]

  set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
}

set_clock_uncertainty -hold 0.05 [all_clocks]

# after the tree, clocks carry their real latency
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
