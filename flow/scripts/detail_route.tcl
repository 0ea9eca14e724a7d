source $::env(FLOW_SCRIPTS)/load.tcl

set ::clock_tree_built 1
load_timing func10g
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc route {} {
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
}

# antenna violations on the routed nets: bridges first, then diodes, with a
# wide margin below the ratios, since sign-off credits a diode less on nets
# into the memories. The repair's other remedies hang load gates far along a
# net, which breaks slew.
proc repair_antenna_ratios {} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -jumper_only
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
  detailed_placement
  route
}

route
repair_antenna_ratios

# the last limits, setup and hold misses on the extracted wires; the nets
# that this reroutes get their antenna repair again
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
  source $::env(ROUTED_REPAIR_HOOK)
  repair_antenna_ratios
}

check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

save_stage
