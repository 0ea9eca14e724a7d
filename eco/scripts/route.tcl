source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/common.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1

set touched [lsort -unique [read_names $::env(ECO_TOUCHED)]]

proc route {} {
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
}

proc place_changed {} {
  legalize {{inst} {string match antenna* [$inst getName]}}
}

# the touched nets lose their wires and are connected again, so that the
# incremental global route takes them up; the overflow that the released
# routes already have is accepted, so that no other net is routed again
global_route -start_incremental -allow_congestion
set count 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set iterm [lindex [$net getITerms] end]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_kept
  }
  $net setDoNotTouch $kept
  incr count
}
global_route -end_incremental
route

# antennas: bridges first, then diodes, with the flow's margin below the
# ratios; the flow's further diodes for sign-off's reading of memory inputs
# are left out, since no new net reaches a memory input and on a repaired
# net they ran away (29 diodes on one buffer output, 0.91 ns of slew)
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -jumper_only
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
place_changed
route
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
global_connect

set file [open $::env(STAGE_DIR)/drc.rpt]
set router_markers [regexp -all -line {violation type} [read $file]]
close $file
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set file [open $::env(STAGE_DIR)/route.rpt w]
puts $file "nets_routed_again $count"
puts $file "router_markers $router_markers"
puts $file "antenna_violations $antennas"
puts $file "unrouted_nets $unrouted"
close $file
puts "route: $count nets routed again, $router_markers router markers, $antennas antenna violations, $unrouted unrouted"
if {$router_markers > 0 || $unrouted > 0} {
  exit 1
}

save_stage
