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

# a gate that patches a net of the layout starts beside the driver that it
# follows or the load that it feeds, so that the old wire keeps its course
array set position {}
foreach inst $added {
  set pending([$inst getName]) 1
}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    split {
      set anchor([lindex $fields 3]) [db_name [lindex $fields 1]]
    }
    move {
      set anchor([lindex $fields 4]) [db_name [lindex $fields 1]]
    }
  }
}
close $handle
foreach name [array names anchor] {
  set inst [$block findInst $anchor($name)]
  if {$inst eq "NULL" || ![info exists pending($name)]} {
    error "place: patch $name beside $anchor($name) not found"
  }
  set position($name) [$inst getLocation]
}

# start positions of the rest: each new cell at the weighted median of the
# cells on its nets, its loads counting ECO_LOAD_WEIGHT times its drivers, so
# that a cone gathers near the register that it feeds and one far pin does
# not pull a register out of its unit; placed cells count first and new ones
# as their positions settle; clock and scan enable nets, which reach across
# the block, take no part
proc neighbours {inst strict} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 64} {
      continue
    }
    if {$strict && [$iterm isInputSignal] && [shared $net]} {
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

# a net of the layout that feeds many new cells gets a buffer of its own in
# the repair, so it pulls none of them
proc shared {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [info exists ::pending([[$iterm getInst] getName])]} {
      return 0
    }
    if {[$iterm isInputSignal] && [info exists ::pending([[$iterm getInst] getName])]} {
      incr count
    }
  }
  return [expr {$count >= $::env(ECO_ISOLATE_LOADS)}]
}

proc weighted_median {pairs} {
  set total 0
  foreach pair $pairs {
    incr total [lindex $pair 1]
  }
  set sum 0
  foreach pair [lsort -integer -index 0 $pairs] {
    incr sum [lindex $pair 1]
    if {2 * $sum >= $total} {
      return [lindex $pair 0]
    }
  }
}

# the mask registers start together at ECO_REGISTER_AT, a stretch of the
# band that the floorplan left less full, between the read multiplexer and
# the lanes; the long wires to the lanes start from one place, where their
# repeaters are planned
if {$::env(ECO_REGISTER_AT) ne ""} {
  lassign $::env(ECO_REGISTER_AT) x y
  set register_start [list [dbu $x] [dbu $y]]
  # they take their sites first, so that the gates of their cones start
  # from where the registers really are
  set registers {}
  foreach inst $added {
    if {[string match $::env(ECO_REGISTER_NAMES) [$inst getName]] && ![info exists anchor([$inst getName])]} {
      $inst setLocation {*}$register_start
      $inst setPlacementStatus PLACED
      set settled([$inst getName]) 1
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "place: no new cell matches $::env(ECO_REGISTER_NAMES)"
  }
  puts "place: [llength $registers] new registers start at ($x, $y)"
  place_clear $registers
  foreach inst $registers {
    set position([$inst getName]) [$inst getLocation]
  }
}

for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    if {[info exists anchor([$inst getName])] || [info exists settled([$inst getName])]} {
      continue
    }
    set xs {}
    set ys {}
    set pairs [neighbours $inst 1]
    if {[llength $pairs] == 0} {
      set pairs [neighbours $inst 0]
    }
    foreach pair $pairs {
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
      lappend xs [list $ox $weight]
      lappend ys [list $oy $weight]
    }
    if {[llength $xs] > 0} {
      set position([$inst getName]) [list [weighted_median $xs] [weighted_median $ys]]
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
legalize {{inst} {expr {[new_cell $inst] && ![info exists ::settled([$inst getName])]}}}
check_placement -verbose

# a new load of a buffered net takes the copy of the net whose driver lies
# nearest, so that no wire crosses the block for a function that is already
# at hand; a copy comes through buffers or through pairs of inverters (a
# bufinv inverts)
proc copies {net} {
  set result [list $net]
  set work [list [list $net 0]]
  set seen([$net getName]) 1
  while {[llength $work] > 0 && [llength $result] < 400} {
    lassign [lindex $work 0] current inverted
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]} {
        set flip 0
      } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
        set flip 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        set copy [$output getNet]
        if {![$output isOutputSignal] || $copy eq "NULL" || [info exists seen([$copy getName])]} {
          continue
        }
        set seen([$copy getName]) 1
        set polarity [expr {$inverted ^ $flip}]
        if {!$polarity} {
          lappend result $copy
        }
        lappend work [list $copy $polarity]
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
