source $::env(FLOW_SCRIPTS)/load.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage
