# the eco stage, timed in shift, whose insertion is the latest, with the pad trim as its edits
set ::env(ECO_MODE) shift
set ::env(ECO_EDITS) $::env(CLOCK_TRIM_EDITS)
source $::env(FLOW_SCRIPTS)/eco.tcl
