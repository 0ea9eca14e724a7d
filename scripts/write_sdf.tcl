source $::env(FLOW_SCRIPTS)/load.tcl

set spef $::env(SDF_SPEF)
set out $::env(SDF_FILE)

set ::clock_tree_built 1
load_timing func10g
set_propagated_clock [all_clocks]

if {![file exists $spef]} {
  error "write_sdf: parasitics $spef not found"
}
read_spef $spef

# the mode holds scan_mode, scan_en and the switch leg gates at constants;
# the arcs through those pins are still written, because the simulation runs
# both legs of the switch
write_sdf -divider . -digits 4 -no_timestamp -compute_unused_arcs $out.new
file rename -force $out.new $out
puts "write_sdf: [file tail $out] at the $corner corner from [file tail $spef]"
