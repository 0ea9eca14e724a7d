source $::env(FLOW_SCRIPTS)/load.tcl

tapcell -tapcell_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_stage
