# the eco stage once more, timed in shift, for the limits on the wires that
# the hold repair in shift added, now that they are routed and extracted
set ::env(ECO_MODE) shift
source $::env(FLOW_SCRIPTS)/eco.tcl
