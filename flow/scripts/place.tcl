source $::env(FLOW_SCRIPTS)/load.tcl
load_timing func10g

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the stitch added nets between placed flops
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# a fanout limit gives scan_en and the chain nets their buffer trees
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area > $::env(STAGE_DIR)/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

save_stage
