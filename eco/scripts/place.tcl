source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/common.tcl

set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1

set added {}
foreach name [read_names $::env(ECO_ADDED)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "place: added cell $name not found"
  }
  lappend added $inst
}

# the fill goes, and comes back after routing
remove_fillers

# start positions: each new cell at the weighted middle of the cells on its
# nets, its loads counting ECO_LOAD_WEIGHT times its drivers, so that a cone gathers
# near the register that it feeds and the wires from far sources carry its
# inputs, not its selects; placed cells count first and new ones as their
# positions settle; clock and scan enable nets, which reach across the block,
# take no part
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 64} {
      continue
    }
    set weight [expr {[$iterm isOutputSignal] ? $::env(ECO_LOAD_WEIGHT) : 1}]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] && ![$other isInputSignal]} {
        continue
      }
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
        continue
      }
      lappend result [list [$other getInst] $weight]
    }
  }
  return $result
}

array set position {}
foreach inst $added {
  set pending([$inst getName]) 1
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach pair [neighbours $inst] {
      lassign $pair other weight
      set name [$other getName]
      if {[info exists pending($name)]} {
        if {![info exists position($name)]} {
          continue
        }
        lassign $position($name) ox oy
      } else {
        lassign [$other getLocation] ox oy
      }
      set x [expr {$x + $weight * $ox}]
      set y [expr {$y + $weight * $oy}]
      incr count $weight
    }
    if {$count > 0} {
      set position([$inst getName]) [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $added {
  set name [$inst getName]
  if {![info exists position($name)]} {
    error "place: no placed neighbour leads to $name"
  }
  lassign $position($name) x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# only the new cells move: from the start positions, a global placement of
# the new cells alone against the fixed layout, on the timing of the
# functional mode, then legal sites
proc new_cell {inst} {
  return [info exists ::pending([$inst getName])]
}
if {$::env(ECO_GLOBAL_PLACE)} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![new_cell $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set ::clock_tree_built 1
  load_timing func10g
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -skip_io
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize {{inst} {new_cell $inst}}
check_placement -verbose

# a new load of a buffered net takes the copy of the net whose driver lies
# nearest, so that no wire crosses the block for a function that is already
# at hand
proc copies {net} {
  set result [list $net]
  set work [list $net]
  while {[llength $work] > 0 && [llength $result] < 400} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend result [$output getNet]
          lappend work [$output getNet]
        }
      }
    }
  }
  return $result
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

set touched {}
set left_nets {}
set moved_loads 0
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} {
      continue
    }
    set best $net
    set best_distance inf
    foreach copy [copies $net] {
      set location [driver_location $copy]
      if {$location eq ""} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend touched [$net getName] [$best getName]
      lappend left_nets [$net getName]
      incr moved_loads
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
# the old cones go once every new load has found its net, so that the
# repeaters of the old wires that now serve new loads stay
set old_nets [read_names $::env(ECO_OLD_NETS)]
# sweep: gates whose outputs no longer reach any load go, back to registers,
# macros and ports
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

set removed {}
set work [lsort -unique [concat $old_nets $left_nets]]
while {[llength $work] > 0} {
  set name [lindex $work 0]
  set work [lrange $work 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![sweepable $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
      lappend work [$input getName]
      lappend touched [$input getName]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  foreach iterm [$driver getITerms] {
    set output [$iterm getNet]
    if {[$iterm isOutputSignal] && $output ne "NULL"} {
      $iterm disconnect
      odb::dbNet_destroy $output
    }
  }
  odb::dbInst_destroy $driver
}

set file [open $::env(STAGE_DIR)/removed.rpt w]
puts $file [join $removed \n]
close $file

write_nets $::env(STAGE_DIR)/touched.rpt $touched
puts "place: [llength $added] cells placed, $moved_loads loads moved to a nearer copy of their net, [llength $removed] cells removed"

save_stage
