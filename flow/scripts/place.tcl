source $::env(FLOW_SCRIPTS)/load.tcl
load_timing func10g

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# serializer output registers in a block above their pins, held while the
# rest is placed, so that one tap clocks them all and their wires stay short
set serializer {}
set pin_left 1e9
set pin_right -1e9
foreach bterm [$block getBTerms] {
  if {![string match ser_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_left [expr {min($pin_left, $pin_x)}]
  set pin_right [expr {max($pin_right, $pin_x)}]
  set register [port_register $bterm]
  if {$register eq ""} {
    error "place: no register behind [$bterm getName]"
  }
  lappend serializer [list $pin_x $register]
}
if {[llength $serializer] == 0} {
  error "place: no serializer outputs"
}

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [microns [[$row getBBox] yMin]] [$row getOrient]]
}
set rows [lsort -real -index 0 $rows]
set gap $::env(PORT_REGISTER_GAP)
set block_left [expr {$pin_left - $::env(PORT_REGISTER_MARGIN)}]
set block_right [expr {$pin_right + $::env(PORT_REGISTER_MARGIN)}]
set row_index 0
set x $block_left
foreach entry [lsort -real -index 0 $serializer] {
  set register [lindex $entry 1]
  set width [microns [[$register getMaster] getWidth]]
  if {$x + $width > $block_right} {
    set x $block_left
    incr row_index
  }
  lassign [lindex $rows $row_index] y orient
  $register setOrient $orient
  $register setLocation [dbu [expr {round($x / $site_width) * $site_width}]] [dbu $y]
  $register setPlacementStatus PLACED
  set x [expr {$x + $width + $gap}]
}
# legal places clear of the taps, then held
set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1
detailed_placement
foreach entry $serializer {
  [lindex $entry 1] setPlacementStatus FIRM
}

# the stitch added nets between placed flops
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow $::env(PLACE_TIMING_REPAIR)

# a buffer at every port that switches, kept through later repairs; the scan
# ports are constant in this mode, so their case is lifted for a moment
unset_case_analysis [get_ports {scan_in[*] scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
load_timing func10g
set port_buffers {}
foreach bterm [$block getBTerms] {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 1 && [regexp {__buf_} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set_dont_touch [get_cells [string map {\\ {}} [[[lindex $iterms 0] getInst] getName]]]
    lappend port_buffers [[lindex $iterms 0] getInst]
  }
}

# a fanout limit gives scan_en and the chain nets their buffer trees
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design
if {$::env(PLACE_TIMING_REPAIR)} {
  repair_timing -setup
}

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
foreach entry $serializer {
  [lindex $entry 1] setPlacementStatus PLACED
}
# port buffers stay beside their pins, since the later repairs move cells
# and took a scan output's buffer 600 um from its pin
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}

estimate_parasitics -placement
report_design_area > $::env(STAGE_DIR)/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

save_stage
