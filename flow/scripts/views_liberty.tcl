source $::env(FLOW_SCRIPTS)/load.tcl

set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_LIBERTY)

# a driving cell would count into every arc of the model
if {![info exists ::env(HANDOFF_VIEWS)]} {
  error "views_liberty: HANDOFF_VIEWS is not set, so the constraints would give every input a driving cell"
}
# with several corners loaded, the fast model would take the slow clock-to-output
if {[info exists ::env(CORNERS)]} {
  error "views_liberty: CORNERS is set, and a model is written with one corner loaded"
}
if {![file exists $::env(VIEWS_SPEF)]} {
  error "views_liberty: parasitics $::env(VIEWS_SPEF) not found"
}
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC)

write_sdc -no_timestamp $out.sdc
set handle [open $out.sdc]
set constraints [read $handle]
close $handle
file delete $out.sdc
if {[regexp {set_driving_cell|set_input_transition} $constraints]} {
  error "views_liberty: the constraints still drive the inputs"
}

set name [file rootname [file tail $out]]
write_timing_model -library_name $name -cell_name $::env(DESIGN) $out.new
file rename -force $out.new $out
puts "views_liberty: $name written"
