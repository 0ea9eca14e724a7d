# the eco stage, timed in func10g, with the recovery edits
set ::env(ECO_MODE) func10g
source $::env(FLOW_SCRIPTS)/eco.tcl
