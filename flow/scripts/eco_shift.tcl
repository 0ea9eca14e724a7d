# the eco stage again, timed in shift, for the hold that the clock trim moved
set ::env(ECO_MODE) shift
source $::env(FLOW_SCRIPTS)/eco.tcl
