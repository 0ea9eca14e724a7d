# the database keeps the brackets of a flattened name escaped, as the
# netlist's escaped names give them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# names listed one to a line in each report
proc read_names {reports} {
  set names {}
  foreach report $reports {
    set handle [open $report]
    foreach name [split [string trim [read $handle]] \n] {
      if {$name ne ""} {
        lappend names $name
      }
    }
    close $handle
  }
  return $names
}

# the nets of the list that still exist, sorted, one to a line
proc write_nets {file names} {
  set kept {}
  foreach name [lsort -unique $names] {
    if {[$::block findNet $name] ne "NULL"} {
      lappend kept $name
    }
  }
  set handle [open $file w]
  puts $handle [join $kept \n]
  close $handle
}

# sites for new cells that leave their pins reachable: each cell takes the
# nearest free site where every signal pin keeps a place on a met1 track for
# its contact that no met1 wire or via of a routed net comes within spacing
# of, so that the router reaches the pins without moving any wire of the start
proc pin_points {master} {
  if {[info exists ::pin_points($master)]} {
    return $::pin_points($master)
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "li1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend pins $boxes
  }
  set ::pin_points($master) $pins
  return $pins
}

proc place_clear {cells} {
  set bin [dbu 20]
  set near_reach [dbu 60]
  set reach [dbu 300]
  set rows {}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] ox oy
    lappend rows [list $oy $ox [[$row getSite] getWidth] [[$row getSite] getHeight] [$row getOrient] [[$row getBBox] xMax]]
  }
  set rows [lsort -integer -index 0 $rows]
  set height [lindex $rows 0 3]
  set first [lindex $rows 0 0]
  foreach grid [$::block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "met1"} {
      lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
    }
  }
  set met1 [[[ord::get_db] getTech] findLayer met1]
  set spacing [$met1 getSpacing]
  # half sizes of a contact's met1 landing, with the spacing to other met1
  set half_x [expr {145 + $spacing}]
  set half_y [expr {115 + $spacing}]
  foreach inst $cells {
    set moving_name([$inst getName]) 1
  }

  array set wanted {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    for {set bx [expr {($x - 2 * $reach) / $bin}]} {$bx <= ($x + 2 * $reach) / $bin} {incr bx} {
      for {set by [expr {($y - 2 * $reach) / $bin}]} {$by <= ($y + 2 * $reach) / $bin} {incr by} {
        set wanted($bx,$by) 1
      }
    }
  }

  # placed cells by row and bin, and met1 of the routed nets by bin
  array set taken {}
  array set metal {}
  proc occupy {x1 y1 x2 y2} {
    upvar 1 taken taken bin bin first first height height wanted wanted
    for {set row [expr {max(0, ($y1 - $first) / $height)}]} {$first + $row * $height < $y2} {incr row} {
      set y [expr {$first + $row * $height}]
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        if {[info exists wanted($bx,[expr {$y / $bin}])]} {
          lappend taken($row,$bx) [list $x1 $x2]
        }
      }
    }
  }
  # cells that keep a site free on each side, as the legalizer's padding has it
  set pad [lindex $rows 0 2]
  set gap [expr {3 * $pad}]
  foreach master $::env(PADDED_MASTERS) {
    set padded($master) 1
  }
  # the ECO's cells of earlier stages keep apart from the new ones as well
  if {[info exists ::env(ECO_ADDED)]} {
    foreach name [read_names $::env(ECO_ADDED)] {
      set eco_cell($name) 1
    }
  }
  # new cells keep apart, a few sites in their row and their width in the
  # rows above and below, since each needs met1 tracks of its own for its pins
  proc keep_apart {box} {
    upvar 1 taken taken bin bin first first height height wanted wanted gap gap
    occupy [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]
    occupy [$box xMin] [expr {[$box yMin] - $height}] [$box xMax] [expr {[$box yMin] - 1}]
    occupy [$box xMin] [expr {[$box yMax] + 1}] [$box xMax] [expr {[$box yMax] + $height}]
  }
  foreach inst [$::block getInsts] {
    if {[info exists moving_name([$inst getName])] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[info exists eco_cell([$inst getName])]} {
      keep_apart $box
      continue
    }
    set extra [expr {[info exists padded([[$inst getMaster] getName])] ? $pad : 0}]
    occupy [expr {[$box xMin] - $extra}] [$box yMin] [expr {[$box xMax] + $extra}] [$box yMax]
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  # wires of routed nets
  set boxes {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set near 0
    for {set bx [expr {([$box xMin] - $bin) / $bin}]} {$bx <= ([$box xMax] + $bin) / $bin && !$near} {incr bx} {
      for {set by [expr {([$box yMin] - $bin) / $bin}]} {$by <= ([$box yMax] + $bin) / $bin} {incr by} {
        if {[info exists wanted($bx,$by)]} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[$via getBottomLayer] ne $met1 && [$via getTopLayer] ne $met1} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $met1} {
        continue
      }
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach rect $boxes {
    lassign $rect sx1 sy1 sx2 sy2
    for {set bx [expr {($sx1 - $half_x) / $bin}]} {$bx <= ($sx2 + $half_x) / $bin} {incr bx} {
      for {set by [expr {($sy1 - $half_y) / $bin}]} {$by <= ($sy2 + $half_y) / $bin} {incr by} {
        if {[info exists wanted($bx,$by)]} {
          lappend metal($bx,$by) $rect
        }
      }
    }
  }

  # a pin is reachable where one contact on a met1 track clears the metal
  proc reachable {pins x y flip cell_height} {
    upvar 1 metal metal bin bin track_origin track_origin track_pitch track_pitch half_x half_x half_y half_y
    foreach boxes $pins {
      set found 0
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$flip} {
          set y1 [expr {$y + $cell_height - $by2}]
          set y2 [expr {$y + $cell_height - $by1}]
        } else {
          set y1 [expr {$y + $by1}]
          set y2 [expr {$y + $by2}]
        }
        set x1 [expr {$x + $bx1 + 85}]
        set x2 [expr {$x + $bx2 - 85}]
        set track [expr {$track_origin + (($y1 + 85 - $track_origin + $track_pitch - 1) / $track_pitch) * $track_pitch}]
        for {} {$track <= $y2 - 85 && !$found} {incr track $track_pitch} {
          for {set px $x1} {$px <= $x2 && !$found} {incr px 230} {
            set clear 1
            set key "[expr {$px / $bin}],[expr {$track / $bin}]"
            if {[info exists metal($key)]} {
              foreach rect $metal($key) {
                lassign $rect rx1 ry1 rx2 ry2
                if {$rx2 > $px - $half_x && $rx1 < $px + $half_x && $ry2 > $track - $half_y && $ry1 < $track + $half_y} {
                  set clear 0
                  break
                }
              }
            }
            set found $clear
          }
        }
        if {$found} {
          break
        }
      }
      if {!$found} {
        return 0
      }
    }
    return 1
  }

  # share of the sites taken by cells in a window around a place
  set crowd_weight [dbu 100]
  proc crowding {x y width} {
    upvar 1 taken taken bin bin first first height height
    set reach_x [dbu 10]
    set x1 [expr {$x - $reach_x}]
    set x2 [expr {$x + $width + $reach_x}]
    set row [expr {($y - $first) / $height}]
    set used 0
    for {set r [expr {$row - 2}]} {$r <= $row + 2} {incr r} {
      set spans {}
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        if {[info exists taken($r,$bx)]} {
          set spans [concat $spans $taken($r,$bx)]
        }
      }
      set covered $x1
      foreach span [lsort -integer -index 0 -unique $spans] {
        lassign $span start stop
        set start [expr {max($start, $covered)}]
        set stop [expr {min($stop, $x2)}]
        if {$stop > $start} {
          incr used [expr {$stop - $start}]
          set covered $stop
        }
      }
    }
    return [expr {double($used) / (5 * ($x2 - $x1))}]
  }

  # nearest free site of each cell whose pins stay reachable
  set farthest 0
  foreach inst $cells {
    lassign [$inst getLocation] tx ty
    set master [$inst getMaster]
    set width [$master getWidth]
    set cell_height [$master getHeight]
    set pins [pin_points $master]
    set best ""
    foreach radius [list $near_reach $reach] {
    set candidates {}
    foreach entry $rows {
      lassign $entry ry rx site rh orient rxmax
      set dy [expr {abs($ry - $ty)}]
      if {$dy > $radius} {
        continue
      }
      set row [expr {($ry - $first) / $height}]
      set intervals {}
      for {set bx [expr {($tx - $radius) / $bin}]} {$bx <= ($tx + $radius + $width) / $bin} {incr bx} {
        if {[info exists taken($row,$bx)]} {
          set intervals [concat $intervals $taken($row,$bx)]
        }
      }
      set intervals [lsort -integer -index 0 $intervals]
      set low [expr {max($rx, $tx - $radius)}]
      foreach interval [concat $intervals [list [list [expr {min($rxmax, $tx + $radius + $width)}] inf]]] {
        lassign $interval start stop
        set x [expr {$rx + (($low - $rx + $site - 1) / $site) * $site}]
        for {} {$x <= min($start, $rxmax) - $width} {incr x $site} {
          lappend candidates [list [expr {abs($x - $tx) + $dy}] $x $ry $orient]
        }
        if {$stop ne "inf"} {
          set low [expr {max($low, $stop)}]
        }
      }
    }
    # of the nearest sites that leave the pins reachable, the one where the
    # fewest cells crowd, since each new net needs free tracks to leave it
    set found 0
    set best_score inf
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y orient
      if {$distance > $best_score} {
        break
      }
      if {![reachable $pins $x $y [expr {$orient eq "MX"}] $cell_height]} {
        continue
      }
      set score [expr {$distance + $crowd_weight * [crowding $x $y $width]}]
      if {$score < $best_score} {
        set best $candidate
        set best_score $score
      }
      if {[incr found] >= 40} {
        break
      }
    }
    if {$best ne ""} {
      break
    }
    }
    if {$best eq ""} {
      error "place: no site within [microns $radius] um of [$inst getName] at ([microns $tx], [microns $ty]) leaves its pins reachable ([llength $candidates] free sites)"
    }
    lassign $best distance x y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    set farthest [expr {max($farthest, $distance)}]
    keep_apart [$inst getBBox]
  }
  puts "place: [llength $cells] cells on sites with reachable pins, the farthest [microns $farthest] um from its start"
}

# legal sites for the placed cells that MOVABLE accepts (a lambda on the
# instance), clear of the met1 of the routed nets; CLEAR 0 leaves the
# legalizer's own sites, with every other placed cell locked meanwhile
proc legalize {movable {clear 1}} {
  set moving {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [apply $movable $inst]} {
      lappend moving $inst
    }
  }
  if {$clear} {
    place_clear $moving
    return
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
