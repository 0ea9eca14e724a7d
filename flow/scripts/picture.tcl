read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and pins over the bare rows; the grid would hide them. With
# PICTURE_WIRES the signal layers stay, for a routed block
set options {}
set hidden {li1 met1 met2 met3 met4 met5 mcon via via2 via3 via4}
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  set hidden {met5 via4}
}
foreach layer $hidden {
  lappend options [list Layers/$layer false]
}
lappend options {Nets/Power false} {Nets/Ground false}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
# the north half alone, for the channels between the pedestal memories
if {[info exists ::env(PICTURE_NORTH)] && $::env(PICTURE_NORTH)} {
  set die [[ord::get_db_block] getDieArea]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  lappend arguments -area [list 0 [expr {[$die yMax] / 2.0 / $scale}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE_FILE)
