source $::env(FLOW_SCRIPTS)/load.tcl
load_timing func10g

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# slack weights the nets; the repairs that timing-driven placement makes on
# ideal clocks are kept only where PLACE_TIMING_REPAIR asks for them, since
# the repair after the tree redoes them with real clocks
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow $::env(PLACE_TIMING_REPAIR)

save_stage
