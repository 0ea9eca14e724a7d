source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/common.tcl

set spacing [dbu $::env(ECO_REPEATER_UM)]
set first_reach [dbu $::env(ECO_REPEATER_FIRST_UM)]
set master [[ord::get_db] findMaster $::env(ECO_REPEATER_CELL)]
set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1

foreach name [read_names $::env(ECO_ADDED)] {
  set added($name) 1
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# long wires of the new cells: loads farther than ECO_REPEATER_FIRST_UM
# from their driver, in clusters of loads that lie within that reach of each
# other; on a net of the layout only the new loads go, and its first
# repeater keeps them off the old wire
set runs {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$net isDoNotTouch]} {
    continue
  }
  set own [info exists added([$driver getName])]
  set from [center $driver]
  set clusters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || !$own && ![info exists added([[$iterm getInst] getName])]} {
      continue
    }
    set at [center [$iterm getInst]]
    if {[distance $from $at] <= $first_reach} {
      continue
    }
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] first members
      if {[distance $first $at] <= $first_reach} {
        lset clusters $index [list $first [concat $members [list $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $at [list $iterm]]
    }
  }
  foreach cluster $clusters {
    lappend runs [list $net $from {*}$cluster $own]
  }
}

# the runs that leave one place for another go together, so that the bits of
# a lane share their repeaters' rows and their wires run side by side
set groups {}
foreach run $runs {
  lassign $run net from to loads own
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex [lindex $groups $index] 0] other_net other_from other_to other_loads other_own
    if {[distance $from $other_from] <= $spacing / 2 && [distance $to $other_to] <= $spacing / 2 && $own == $other_own} {
      lset groups $index [concat [lindex $groups $index] [list $run]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $run]
  }
}

# repeaters go along the straight line between the group's middles of
# drivers and loads, which keeps the wire to the Manhattan length, so that no
# stretch is longer than the spacing; a new driver takes the first
# ECO_REPEATER_FIRST_UM itself, while a run of new loads on a net of the
# layout starts with a repeater beside the driver, which keeps them off the
# old wire
set touched {}
set repeaters {}
set report {}
set group_index 0
foreach group $groups {
  incr group_index
  set fx 0
  set fy 0
  set tx 0
  set ty 0
  foreach run $group {
    lassign $run net from to
    incr fx [lindex $from 0]
    incr fy [lindex $from 1]
    incr tx [lindex $to 0]
    incr ty [lindex $to 1]
  }
  set count [llength $group]
  set start [list [expr {$fx / $count}] [expr {$fy / $count}]]
  set end [list [expr {$tx / $count}] [expr {$ty / $count}]]
  set length [distance $start $end]
  set own_driver [lindex $group 0 4]
  set first [expr {$own_driver ? min($length, $first_reach) : 0}]
  set stages [expr {int(ceil(double($length - $first) / $spacing))}]
  if {!$own_driver} {
    set stages [expr {max(1, $stages)}]
  }
  set bit 0
  foreach run $group {
    lassign $run net from to loads
    incr bit
    lappend touched [$net getName]
    set previous $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name "$::env(ECO_PREFIX)_repeat_${group_index}_${bit}_$stage"
      set repeater [odb::dbInst_create $block $master $name]
      set along [expr {double($first) / $length + double($length - $first) / $length * $stage / $stages}]
      set x [expr {int([lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $along)}]
      set y [expr {int([lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $along)}]
      $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $previous
      set previous [odb::dbNet_create $block "${name}_net"]
      [$repeater findITerm X] connect $previous
      lappend repeaters $name
      lappend touched [$previous getName]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  set first [lindex $group 0]
  lappend report [format "group %d: %d runs, %.0f um from (%.0f, %.0f) to (%.0f, %.0f), %d repeaters a run, loads %s" \
    $group_index $count [microns $length] [microns [lindex $start 0]] [microns [lindex $start 1]] \
    [microns [lindex $end 0]] [microns [lindex $end 1]] $stages \
    [join [lmap run $group {join [lmap iterm [lindex $run 3] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] ,}] " "]]
}

legalize {{inst} {string match "$::env(ECO_PREFIX)_repeat_*" [$inst getName]}}
check_placement -verbose

set file [open $::env(STAGE_DIR)/repeaters.rpt w]
puts $file "spacing_um $::env(ECO_REPEATER_UM) first_um $::env(ECO_REPEATER_FIRST_UM) cell $::env(ECO_REPEATER_CELL)"
puts $file "repeaters [llength $repeaters]"
puts $file [join $report \n]
close $file
set file [open $::env(STAGE_DIR)/added.rpt w]
puts $file [join $repeaters \n]
close $file
write_nets $::env(STAGE_DIR)/touched.rpt $touched
puts "repeaters: [llength $repeaters] in [llength $groups] groups of [llength $runs] runs"

save_stage
