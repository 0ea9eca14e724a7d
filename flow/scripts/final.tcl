source $::env(FLOW_SCRIPTS)/load.tcl

# the database, DEF and netlist go out before extraction, which drops the router's patches
save_stage
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(STAGE_DIR)/$::env(DESIGN).v

set file [open $::env(STAGE_DIR)/antenna.rpt w]
puts $file "antenna_violations [check_antennas]"
close $file

# one extraction for each corner: maximum wires at the slow one, minimum at the fast one
foreach {corner rules} $::env(EXTRACTION_RULES) {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(STAGE_DIR)/$::env(DESIGN)_$corner.spef
}
