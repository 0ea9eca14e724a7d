set result [open $::env(CHECK_LAYOUT_RESULT) w]

proc gate {name count} {
  puts $::result "gate $name $count"
}

proc offender {name text} {
  puts $::result "offender $name $text"
}

proc note {name text} {
  puts $::result "note $name $text"
}

proc box_text {box} {
  lassign $box xl yl xh yh
  format "(%.3f %.3f) - (%.3f %.3f)" [microns $xl] [microns $yl] [microns $xh] [microns $yh]
}

proc touches {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  expr {$axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# router markers
proc check_router_drc {path} {
  if {![file exists $path]} {
    gate router_drc 0
    offender router_drc "report $path not found"
    note router_drc broken
    return
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set markers {}
  set unparsed 0
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      lappend markers [list [string trim $type] "" ""]
    } elseif {[regexp {^\s+srcs:\s*(.*)$} $line -> sources] && [llength $markers] > 0} {
      lset markers end 1 [string trim $sources]
    } elseif {[regexp {^\s+bbox = (\(.*\)) on Layer (\S+)$} $line -> box layer] && [llength $markers] > 0} {
      lset markers end 2 "$box on $layer"
    } else {
      incr unparsed
      if {$unparsed <= 5} {
        offender router_drc "unparsed line in $path: $line"
      }
    }
  }
  foreach marker $markers {
    lassign $marker type sources place
    set text $type
    if {$place ne ""} {
      append text " at $place"
    }
    if {$sources ne ""} {
      append text ", $sources"
    }
    offender router_drc $text
  }
  note router_drc "[llength $markers] markers in $path"
  if {$unparsed > 0} {
    note router_drc broken
  }
  gate router_drc [llength $markers]
}

# union-find over the shapes of one net
proc find {id} {
  while {$::parent($id) != $id} {
    set ::parent($id) $::parent($::parent($id))
    set id $::parent($id)
  }
  return $id
}

proc join_parts {a b} {
  set a [find $a]
  set b [find $b]
  if {$a != $b} {
    set ::parent($a) $b
  }
}

proc add_shape {layer box id} {
  if {[$layer getType] ne "ROUTING"} {
    return
  }
  lappend ::shapes([$layer getName]) [list {*}$box $id]
}

proc via_shapes {via x y id} {
  foreach box [$via getBoxes] {
    add_shape [$box getTechLayer] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] $id
  }
}

# pins of the net that its wiring leaves apart from the largest connected group
proc open_pins {net} {
  array unset ::parent
  array unset ::shapes
  set pins {}
  set id 0
  foreach iterm [$net getITerms] {
    incr id
    set ::parent($id) $id
    set name($id) "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    lappend pins $id
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      add_shape $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $id
    }
  }
  foreach bterm [$net getBTerms] {
    incr id
    set ::parent($id) $id
    lappend pins $id
    set name($id) "port [$bterm getName]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_shape [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $id
      }
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list unrouted [llength $pins] $pins [array get name]]
  }
  $::shape_walk begin $wire
  while {[$::shape_walk next $::shape]} {
    incr id
    set ::parent($id) $id
    if {[$::shape isVia]} {
      lassign [$::shape getViaXY] x y
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      via_shapes $via $x $y $id
    } else {
      set box [$::shape getBox]
      add_shape [$::shape getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $id
    }
  }

  foreach layer [array names ::shapes] {
    set sorted [lsort -integer -index 0 $::shapes($layer)]
    set count [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sorted $i] xl yl xh yh a
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $sorted $j] other_xl other_yl other_xh other_yh b
        if {$other_xl > $xh} {
          break
        }
        if {$other_yl <= $yh && $yl <= $other_yh} {
          join_parts $a $b
        }
      }
    }
  }

  array unset group
  foreach pin $pins {
    lappend group([find $pin]) $pin
  }
  if {[array size group] == 1} {
    return {}
  }
  set largest {}
  foreach root [array names group] {
    if {[llength $group($root)] > [llength $largest]} {
      set largest $group($root)
    }
  }
  set apart {}
  foreach pin $pins {
    if {$pin ni $largest} {
      lappend apart $pin
    }
  }
  return [list open [array size group] $apart [array get name]]
}

# every signal net with two or more pins is wired to all of them
proc check_open_nets {} {
  set ::shape_walk [odb::dbWireShapeItr]
  set ::shape [odb::dbShape]
  set checked 0
  set open 0
  set unrouted 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr checked
    set fault [open_pins $net]
    if {$fault eq ""} {
      continue
    }
    lassign $fault kind parts apart names
    array set name $names
    set cut {}
    foreach pin [lrange $apart 0 2] {
      lappend cut $name($pin)
    }
    if {$kind eq "unrouted"} {
      incr unrouted
      offender open_nets "[plain_name $net] unrouted, $parts pins"
    } else {
      incr open
      offender open_nets "[plain_name $net] in $parts parts, [llength $apart] pins cut off: [join $cut {, }]"
    }
    array unset name
  }
  note open_nets "$checked nets with two or more pins, $open open, $unrouted unrouted"
  if {$checked == 0} {
    offender open_nets "no signal nets found"
    note open_nets broken
    gate open_nets 1
    return
  }
  gate open_nets [expr {$open + $unrouted}]
}

# memories: fixed, in the core, apart with their halos, on the grid
proc check_macros {} {
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set halo [dbu $::env(MACRO_HALO)]
  set expected [expr {2 * $::env(LANES) + 1}]
  set core [$::block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set faults 0
  set macros {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [plain_name $inst]
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set margin [list $halo $halo $halo $halo]
    set own_halo [$inst getHalo]
    if {$own_halo ne "NULL"} {
      set margin [list [$own_halo xMin] [$own_halo yMin] [$own_halo xMax] [$own_halo yMax]]
    }
    lassign $bounds xl yl xh yh
    lassign $margin left bottom right top
    lappend macros [list $name $bounds [list [expr {$xl - $left}] [expr {$yl - $bottom}] [expr {$xh + $right}] [expr {$yh + $top}]]]

    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      incr faults
      offender macros "$name is $status, not FIRM or LOCKED"
    }
    lassign $core_box core_xl core_yl core_xh core_yh
    if {$xl < $core_xl || $yl < $core_yl || $xh > $core_xh || $yh > $core_yh} {
      incr faults
      offender macros "$name leaves the core [box_text $core_box] at [box_text $bounds]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0 || $xl % $grid != 0 || $yl % $grid != 0} {
      incr faults
      offender macros "$name is off the [microns $grid] um grid at [box_text $bounds]"
    }
    set orient [$inst getOrient]
    set legal [list R0]
    if {[$master getSymmetryX]} {
      lappend legal MX
    }
    if {[$master getSymmetryY]} {
      lappend legal MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
      lappend legal R180
    }
    if {$orient ni $legal} {
      incr faults
      offender macros "$name has orientation $orient, legal are [join $legal {, }]"
    }
  }

  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $macros $i] name bounds halo_box
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $macros $j] other other_bounds other_halo
      if {[overlaps $bounds $other_bounds]} {
        incr faults
        offender macros "$name overlaps $other"
      } elseif {[overlaps $bounds $other_halo] || [overlaps $halo_box $other_bounds]} {
        incr faults
        offender macros "$name and $other are closer than their halos"
      }
    }
  }
  if {$count != $expected} {
    incr faults
    offender macros "$count memories placed, $expected expected"
  }
  note macros "$count memories, halo [microns $halo] um, grid [microns $grid] um"
  gate macros $faults
}

# overlap with area, not a shared edge
proc overlaps {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}
}

# supply shapes in buckets of 20 um, each box in every bucket it covers
proc bucket_boxes {net_name layer box} {
  lassign $box xl yl xh yh
  for {set bx [expr {$xl / $::bucket_size}]} {$bx <= $xh / $::bucket_size} {incr bx} {
    for {set by [expr {$yl / $::bucket_size}]} {$by <= $yh / $::bucket_size} {incr by} {
      lappend ::supply($net_name,$layer,$bx,$by) $box
    }
  }
}

proc index_supply {net} {
  set name [$net getName]
  set count 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            bucket_boxes $name [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
      } else {
        bucket_boxes $name [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      incr count
    }
  }
  return $count
}

proc reached {net_name layer box} {
  lassign $box xl yl xh yh
  for {set bx [expr {$xl / $::bucket_size}]} {$bx <= $xh / $::bucket_size} {incr bx} {
    for {set by [expr {$yl / $::bucket_size}]} {$by <= $yh / $::bucket_size} {incr by} {
      if {![info exists ::supply($net_name,$layer,$bx,$by)]} {
        continue
      }
      foreach other $::supply($net_name,$layer,$bx,$by) {
        if {[touches $box $other]} {
          return 1
        }
      }
    }
  }
  return 0
}

# every supply pin on its net, and the net's special wiring on the pin
proc check_supply {} {
  set ::bucket_size [dbu 20]
  set faults 0
  set nets [dict create POWER $::env(POWER_NET) GROUND $::env(GROUND_NET)]
  dict for {type name} $nets {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      incr faults
      offender supply "supply net $name not found"
      continue
    }
    if {[$net getSigType] ne $type || ![$net isSpecial]} {
      incr faults
      offender supply "$name is a [$net getSigType] net, special [$net isSpecial]"
    }
    if {[index_supply $net] == 0} {
      incr faults
      offender supply "$name has no special wiring"
    }
  }

  set checked 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr checked
      set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
      set expected [dict get $nets $type]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        incr faults
        offender supply "$pin is unconnected, $expected expected"
        continue
      }
      if {[$net getName] ne $expected} {
        incr faults
        offender supply "$pin is on [$net getName], $expected expected"
        continue
      }
      set routable 0
      set hit 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        incr routable
        if {[reached $expected [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
          set hit 1
          break
        }
      }
      if {$routable > 0 && !$hit} {
        incr faults
        offender supply "$pin is not reached by the special wiring of $expected"
      }
    }
  }
  dict for {type name} $nets {
    if {[$::block findNet $name] eq "NULL"} {
      continue
    }
    if {[catch {tee -variable grid_text -quiet [list check_power_grid -net $name]} message]} {
      incr faults
      offender supply "power grid check on $name failed: [string trim $message]"
      foreach line [lrange [split [string trim $grid_text] \n] 0 2] {
        offender supply "power grid check on $name: $line"
      }
    }
  }
  note supply "$checked supply pins"
  if {$checked == 0} {
    incr faults
    offender supply "no supply pins found"
  }
  gate supply $faults
}

# constraints, endpoints and slack of one mode at one corner
proc check_timing {mode corner spef} {
  set ::clock_tree_built 1
  set failed [catch {tee -variable sdc_text -quiet [list load_timing $mode]} message]
  if {$failed} {
    append sdc_text "\nerror: $message"
  }
  set unmatched 0
  foreach line [split $sdc_text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    incr unmatched
    offender unmatched_constraints "$mode: [string trim $line]"
  }
  gate unmatched_constraints $unmatched
  if {$failed} {
    error "constraints of $mode did not load: $message"
  }

  if {![file exists $spef]} {
    error "parasitics $spef not found"
  }
  read_spef $spef

  tee -variable setup_text -quiet {check_setup -verbose -unconstrained_endpoints}
  set reported -1
  set listed 0
  set unread 0
  foreach line [split $setup_text \n] {
    if {[string trim $line] eq "" || [string match {\[INFO *} $line]} {
      continue
    }
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> reported]} {
      continue
    }
    if {$reported >= 0 && [regexp {^\s+(\S+)$} $line -> pin]} {
      incr listed
      # an input port that nothing reads has no path to constrain
      set port [get_ports -quiet $pin]
      if {$port ne "" && [get_property $port direction] eq "input" \
          && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        note unconstrained_endpoints "$mode: $pin is read by nothing"
        incr unread
        continue
      }
      offender unconstrained_endpoints "$mode: $pin"
      continue
    }
    error "unparsed line from the endpoint check: $line"
  }
  if {$reported < 0} {
    set reported 0
  }
  if {$listed != $reported} {
    error "the endpoint check counts $reported unconstrained endpoints and lists $listed"
  }
  note unconstrained_endpoints "$mode $corner: $reported, of which $unread unread inputs"
  gate unconstrained_endpoints [expr {$reported - $unread}]

  foreach {name delay} {setup_slack max hold_slack min} {
    set worst [worst_slack -$delay]
    set violations [sta::endpoint_violation_count $delay]
    note $name [format "%s %s: worst %.3f ns, %d endpoints below zero" $mode $corner $worst $violations]
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      offender $name [format "%s %s: %.3f ns at %s from %s" $mode $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    if {$violations == 0 && $worst < 0} {
      set violations 1
    }
    gate $name $violations
  }
}

switch $::env(CHECK_LAYOUT_PART) {
  drc {
    check_router_drc $::env(CHECK_LAYOUT_DRC)
  }
  layout {
    source $::env(FLOW_SCRIPTS)/load.tcl
    check_macros
    check_supply
    check_open_nets
  }
  timing {
    source $::env(FLOW_SCRIPTS)/load.tcl
    check_timing $::env(CHECK_LAYOUT_MODE) $::env(CORNER) $::env(CHECK_LAYOUT_SPEF)
  }
  default {
    error "check_layout: unknown part $::env(CHECK_LAYOUT_PART)"
  }
}

puts $result done
close $result
