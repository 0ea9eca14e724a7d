source $::env(FLOW_SCRIPTS)/load.tcl

# port delays now reference the tree
set ::clock_tree_built 1
load_timing func10g

set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_slack_report
report_design_area > $::env(STAGE_DIR)/area.rpt

save_stage
