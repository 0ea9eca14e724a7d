source $::env(FLOW_SCRIPTS)/load.tcl

set ::clock_tree_built 1
load_timing func10g
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1

proc route {} {
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
}

source $::env(FLOW_SCRIPTS)/antenna.tcl

route
repair_antenna_ratios detailed_placement

# the last limits, setup and hold misses on the extracted wires; the nets
# that this reroutes get their antenna repair again
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
  source $::env(ROUTED_REPAIR_HOOK)
}

# the buffer trees of scan_en and scan_mode are constant in every mode, so
# the repairs leave their routed detours alone, but sign-off judges their
# slew: they are repaired once more in shift with the constants lifted
load_timing shift
unset_case_analysis [get_ports {scan_en scan_mode}]
extract_parasitics -ext_model_file [dict get $::env(EXTRACTION_RULES) slow]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
route
load_timing func10g
repair_antenna_ratios detailed_placement

# the diodes and their routes can lengthen a crowded net: limits once more,
# and the antennas of the new buffers' nets
extract_parasitics -ext_model_file [dict get $::env(EXTRACTION_RULES) slow]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
route
repair_antenna_ratios detailed_placement

check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

save_stage
