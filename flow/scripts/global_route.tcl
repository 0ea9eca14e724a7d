source $::env(FLOW_SCRIPTS)/load.tcl

set ::clock_tree_built 1
load_timing func10g

set_dont_use $::env(REPAIR_DONT_USE)
# spines and the upper levels of the trees on met3 and met4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1

global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

# limits and setup again on the routes, whose detours the placement did not
# see; the long broadcast and read wires lose up to 0.6 ns here
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_slack_report

save_stage
