# the bounds hold in the functional modes, where these paths are timed on core_clk
if {$::SIGNOFF_MODE ne "shift"} {
  # averages update loop
  # The loop from the filter output and the averages read register to the
  # averages write port is the block's longest path, and its write port lies on
  # the macro's far edge. The repairs hold it 0.6 ns inside the period, so
  # that a later legalization, padding or ECO cannot push it past setup.
  set_max_delay 9.38 \
    -from [get_cells {g_lane*.u_lane.g_tower*.filtered* g_lane*.u_lane.average_word*}] \
    -to [get_pins g_lane*.u_lane.u_avg_ram.u_macro/din0*]

  # table reads into the bus read register
  # The read data of the lanes and the bus address cross the strip from the
  # east end to the read register near the bus pins, 4.7 mm of repeated wire
  # whose extracted delay comes out up to 0.3 ns over the estimate.
  set_max_delay 9.38 -from [get_clocks core_clk] -to [get_pins u_config.hs_rdata*/D]
  set_max_delay 9.38 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_config.hs_rdata*/D]
}
