source $::env(FLOW_SCRIPTS)/load.tcl

set fault $::env(CHECK_LAYOUT_FAULT)
set expected {}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc memory {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "check_layout_break: memory $name not found"
  }
  return $inst
}

# paths of a routed wire, each a list of its layer, type and steps
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend paths [list [$decoder getLayer] [$decoder getWireType] {}]
      } \
      $odb::dbWireDecoder_POINT {
        lset paths end 2 [list {*}[lindex $paths end 2] [list point {*}[$decoder getPoint]]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lset paths end 2 [list {*}[lindex $paths end 2] [list via [$decoder getTechVia]]]
      } \
      $odb::dbWireDecoder_RECT {
        lset paths end 2 [list {*}[lindex $paths end 2] [list rect {*}[$decoder getRect]]]
      } \
      default {
        return {}
      }
  }
  return $paths
}

proc path_length {path} {
  set points {}
  foreach step [lindex $path 2] {
    if {[lindex $step 0] eq "point"} {
      lappend points [lrange $step 1 2]
    }
  }
  if {[llength $points] != 2} {
    return 0
  }
  lassign $points first last
  expr {abs([lindex $first 0] - [lindex $last 0]) + abs([lindex $first 1] - [lindex $last 1])}
}

switch $fault {
  open {
    # the longest segment of a two-pin net, which splits it in two
    set found 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set paths [wire_paths $wire]
      set longest -1
      set length 0
      for {set i 0} {$i < [llength $paths]} {incr i} {
        if {[path_length [lindex $paths $i]] > $length} {
          set length [path_length [lindex $paths $i]]
          set longest $i
        }
      }
      if {$length > [dbu 50]} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "check_layout_break: no two-pin net with a segment over 50 um"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    for {set i 0} {$i < [llength $paths]} {incr i} {
      if {$i == $longest} {
        continue
      }
      lassign [lindex $paths $i] layer type steps
      $encoder newPath $layer $type
      foreach step $steps {
        switch [lindex $step 0] {
          point {
            $encoder addPoint {*}[lrange $step 1 2]
          }
          via {
            $encoder addTechVia [lindex $step 1]
          }
          rect {
            $encoder addRect {*}[lrange $step 1 4]
          }
        }
      }
    }
    $encoder end
    lappend expected "[plain_name $net] in 2 parts"

    # a second net loses all of its wiring
    foreach other [$block getNets] {
      if {![$other isSpecial] && $other ne $net && [llength [$other getITerms]] >= 3 && [$other getWire] ne "NULL"} {
        break
      }
    }
    odb::dbWire_destroy [$other getWire]
    lappend expected "[plain_name $other] unrouted"
  }

  macro {
    # lane 1 averages memory 55 um and one grid step to the west, into the halo of lane 0
    set inst [memory {g_lane\[1\].u_lane.u_avg_ram.u_macro}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [dbu 55] - 1}] $y
    $inst setPlacementStatus FIRM
    lappend expected "[plain_name $inst] is off the"
    lappend expected "closer than their halos"
    # the mask memory no longer fixed, with a rotation
    set mask [memory {u_train.u_mask_ram.u_macro}]
    $mask setPlacementStatus PLACED
    $mask setOrient R90
    lappend expected "[plain_name $mask] is PLACED"
    lappend expected "[plain_name $mask] has orientation R90"
  }

  supply {
    # lane 2 averages memory off the power net
    set inst [memory {g_lane\[2\].u_lane.u_avg_ram.u_macro}]
    set iterm [$inst findITerm vccd1]
    $iterm disconnect
    lappend expected "[plain_name $inst]/vccd1 is unconnected"

    # lane 3 averages memory keeps its net, but the ground vias above it go
    set inst [memory {g_lane\[3\].u_lane.u_avg_ram.u_macro}]
    set box [$inst getBBox]
    set removed 0
    foreach swire [[$block findNet $::env(GROUND_NET)] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin] \
            && [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
    if {$removed == 0} {
      error "check_layout_break: no ground vias above [plain_name $inst]"
    }
    lappend expected "[plain_name $inst]/vssd1 is not reached"

    # a cell's ground pin on the power net
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isBlock] && [$cell findITerm VGND] ne "NULL"} {
        break
      }
    }
    [$cell findITerm VGND] connect [$block findNet $::env(POWER_NET)]
    lappend expected "[plain_name $cell]/VGND is on $::env(POWER_NET)"
  }

  default {
    error "check_layout_break: unknown fault $fault"
  }
}

write_db $::env(CHECK_LAYOUT_BROKEN_DB)
set file [open $::env(CHECK_LAYOUT_EXPECTED) w]
puts $file [join $expected \n]
close $file
