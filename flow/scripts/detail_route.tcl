source $::env(FLOW_SCRIPTS)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

save_stage
