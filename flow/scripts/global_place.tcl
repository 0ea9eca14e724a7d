source $::env(FLOW_SCRIPTS)/load.tcl
load_timing func10g

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage
