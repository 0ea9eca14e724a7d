# sign-off sets SIGNOFF_MODE for each mode; the flow may leave it unset for the main mode
if {[info exists ::SIGNOFF_MODE]} {
  set constraint_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
} else {
  set constraint_mode func10g
}
if {$constraint_mode ni {func10g func5g shift}} {
  error "kingaroy_tpp.sdc: unknown mode '$constraint_mode', expected func10g, func5g or shift"
}
set constraint_dir [file dirname [info script]]

source $constraint_dir/clocks.sdc

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so they take twice the cells' derate
foreach memory {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# boundary
# a driving cell counts into every arc of a timing model, so the hand-off models go without it
if {![info exists ::env(HANDOFF_VIEWS)]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# the memories' address and mask pins list 0.04 ns, the end of their tables, which no
# cell drives; they are held to this limit, the one their other inputs carry
set_max_transition 0.5 [current_design]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

if {$constraint_mode eq "shift"} {
  source $constraint_dir/test.sdc
} else {
  source $constraint_dir/digitizer.sdc
  source $constraint_dir/serializer.sdc
  source $constraint_dir/ahb.sdc
  source $constraint_dir/resets.sdc
}
