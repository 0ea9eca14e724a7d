source $::env(FLOW_SCRIPTS)/load.tcl

set started [clock seconds]
set ::clock_tree_built 1
load_timing [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func10g"}]
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1

set edits $::env(ECO_EDITS)
if {![file exists $edits]} {
  error "eco: edits file $edits not found"
}

# a failed run leaves no database and no report of an earlier one behind
foreach name [list $::env(DESIGN).odb $::env(DESIGN).def eco.rpt eco_cells.rpt eco_nets.rpt drc.rpt check_drc.rpt antenna.rpt] {
  file delete $::env(STAGE_DIR)/$name
}

# violators of one report, by limit; a line of another form stops the stage
proc count_violators {report} {
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set kind ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
    } elseif {$line eq "" || [regexp {^Pin\s+Limit\s} $line] || [regexp {^-+$} $line] || [string match {\[INFO *} $line]} {
    } elseif {$kind ne "" && [regexp {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line]} {
      dict incr counts $kind
    } else {
      error "eco: unread line in $report: $line"
    }
  }
  return $counts
}

proc worst_slew {corner} {
  set report $::env(STAGE_DIR)/worst_slew.rpt
  report_check_types -max_slew -corner $corner -digits 3 > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $text -> pin slew]} {
    error "eco: no worst slew in $report"
  }
  return [list $slew $pin]
}

# slack and limits at one corner, on wires extracted with that corner's rules
proc measure {phase corner} {
  extract_parasitics -for_timing -ext_model_file [dict get $::env(EXTRACTION_RULES) $corner]
  set report $::env(STAGE_DIR)/limits_${phase}_$corner.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner > $report
  set counts [count_violators $report]
  lassign [worst_slew $corner] slew pin
  set row [format "%-6s %-6s %8.3f %8.3f %6d %6d %6d %8.3f  %s" $phase $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout] $slew $pin]
  puts "eco: $row"
  lappend ::figures $row
}

# master, origin and orientation of each cell, and the pins of each signal net
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc changed_cells {} {
  set changed {}
  set now [cell_state]
  dict for {name state} $now {
    if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne $state} {
      lappend changed $name
    }
  }
  foreach name [dict keys $::cells_before] {
    if {![dict exists $now $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# new and resized cells find legal sites; every other cell stays where it is
proc place_changed {} {
  set changed [lsort [changed_cells]]
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $changed [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc route {} {
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
}

source $::env(FLOW_SCRIPTS)/antenna.tcl

proc wire_lengths {} {
  set lengths [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      dict set lengths [$net getName] [$wire getLength]
    }
  }
  return $lengths
}

# before
set figures {}
measure before fast
measure before slow

set cells_before [cell_state]
set nets_before [net_state]
set lengths_before [wire_lengths]
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
  }
}

# edits; most commands only warn of a name that matches nothing, and such a
# warning stops the stage
global_route -start_incremental
utl::teeStringBegin
set failed [catch {source $edits} message]
set printed [utl::teeStringEnd]
if {$failed} {
  error "eco: $edits stopped: $message"
}
set missing [regexp -all -inline -line {^\[WARNING .*(?:not found|there is no |nothing is named|already\.$|no loads specified).*$} $printed]
if {[llength $missing] > 0} {
  error "eco: $edits names [llength $missing] missing objects, first: [lindex $missing 0]"
}

# the edits lift dont_touch from clock nets to change them; it is set again,
# and a net behind a new buffer takes the kind, rule and mark of the buffer's input net
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
set new_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $nets_before [$net getName]]} {
    lappend new_nets [$net getName]
  }
}
foreach name $new_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      set source [$input getNet]
      if {[$input isInputSignal] && $source ne "NULL" && [$source getSigType] eq "CLOCK"} {
        $net setSigType CLOCK
        $net setNonDefaultRule [$source getNonDefaultRule]
        $net setDoNotTouch [$source isDoNotTouch]
      }
    }
  }
}

set edited [lsort [changed_cells]]
set touched {}
dict for {name pins} [net_state] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}

if {[llength $edited] == 0 && [llength $touched] == 0} {
  global_route -end_incremental
  puts "eco: $edits changes nothing, the database passes through unchanged"
  set file [open $::env(STAGE_DIR)/eco.rpt w]
  puts $file "edits $edits change nothing; the database is passed through unchanged"
  puts $file [join $figures \n]
  close $file
  save_stage
  exit 0
}

# placement of the edited cells, then every net on a moved or changed pin
place_changed
set edited [lsort [changed_cells]]
foreach name $edited {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $edited] cells edited, [llength $touched] nets to route again"

global_route -end_incremental
route

# antennas as the detailed-route stage repairs them, with sign-off's reading
# of nets with diodes, since new routes can break either
repair_antenna_ratios place_changed
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
global_connect

# the router's markers, the whole layout's rules, and the wires of the touched nets
if {![file exists $::env(STAGE_DIR)/drc.rpt]} {
  error "eco: the router wrote no drc.rpt"
}
set file [open $::env(STAGE_DIR)/drc.rpt]
set router_markers [regexp -all -line {violation type} [read $file]]
close $file
drt::check_drc -output_file $::env(STAGE_DIR)/check_drc.rpt
set file [open $::env(STAGE_DIR)/check_drc.rpt]
set layout_markers [regexp -all -line {violation type} [read $file]]
close $file
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set wiring_faults [check_wiring]

# nets that the router moved to make way
set moved {}
dict for {name length} [wire_lengths] {
  if {[lsearch -exact -sorted $touched $name] < 0 && [dict exists $lengths_before $name] \
      && [dict get $lengths_before $name] != $length} {
    lappend moved $name
  }
}

# after
measure after slow
measure after fast
set seconds [expr {[clock seconds] - $started}]

set file [open $::env(STAGE_DIR)/eco.rpt w]
puts $file [format "%-6s %-6s %8s %8s %6s %6s %6s %8s  %s" phase corner setup_ns hold_ns slew cap fanout slew_ns worst_slew_pin]
puts $file [join $figures \n]
puts $file ""
puts $file "edited_cells [llength $edited]"
puts $file "touched_nets [llength $touched]"
puts $file "nets_moved_by_router [llength $moved]"
puts $file "router_markers $router_markers"
puts $file "layout_markers $layout_markers"
puts $file "antenna_violations $antennas"
puts $file "wiring_faults $wiring_faults"
puts $file "unrouted_touched_nets [llength $unrouted]"
puts $file "seconds $seconds"
close $file

set file [open $::env(STAGE_DIR)/eco_cells.rpt w]
foreach name $edited {
  set inst [$block findInst $name]
  set before [expr {[dict exists $cells_before $name] ? [lindex [dict get $cells_before $name] 0] : "new"}]
  if {$inst eq "NULL"} {
    puts $file [format "%-50s %-28s removed" $name $before]
    continue
  }
  set location [$inst getLocation]
  puts $file [format "%-50s %-28s %-28s %10.3f %10.3f" $name $before [[$inst getMaster] getName] \
    [microns [lindex $location 0]] [microns [lindex $location 1]]]
}
close $file
set file [open $::env(STAGE_DIR)/eco_nets.rpt w]
foreach name $touched {
  puts $file "$name routed"
}
foreach name $moved {
  puts $file "$name moved"
}
close $file

set faults {}
foreach {count what} [list $router_markers "router markers" $layout_markers "markers of check_drc" \
    [llength $unrouted] "touched nets unrouted ([lrange $unrouted 0 4])" $wiring_faults "wiring faults" \
    $antennas "antenna violations"] {
  if {$count > 0} {
    lappend faults "$count $what"
  }
}
if {[llength $faults] > 0} {
  puts "eco: [join $faults {, }]"
  exit 1
}
puts "eco: [llength $edited] cells edited, [llength $touched] nets routed again, [llength $moved] others moved, $seconds s"

save_stage
