source $::env(FLOW_SCRIPTS)/load.tcl

# the functional modes hold the scan inputs and scan_en by case analysis, so
# their nets and the shift paths are repaired in shift
set ::clock_tree_built 1
load_timing shift

set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# scan_en and scan_mode are held in every mode, so their buffer trees, which
# the clock gates' copies have stretched, are repaired with the constants
# lifted for a moment. Estimates leave constant nets out, so they are made
# after the lift.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
load_timing shift
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_slack_report

save_stage
