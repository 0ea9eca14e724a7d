# antenna violations on the routed nets: bridges first, then diodes, with a
# wide margin below the ratios, then more diodes where sign-off's reading
# still breaks them. The repair's other remedies hang load gates far along a
# net, which breaks slew. PLACE legalizes the new cells.
proc repair_antenna_ratios {place} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -jumper_only
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
  $place
  route
  for {set round 0} {$round < 3 && [add_diodes] > 0} {incr round} {
    $place
    route
  }
}

# the checker counts a diode's own area as gate area, so that on a net with
# diodes it reads each ratio (gate + diodes) / gate times too low, an eighth
# at a memory pin; sign-off leaves the diodes out. Nets with diodes, and the
# clock nets that the repair leaves alone, are read again without them and
# get more diodes beside the pin where a ratio is over its limit less the margin.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
    set diode_area [lindex [[$mterm getDefaultAntennaModel] getGateArea] 0 0]
  }
}
# diodes of an earlier stage keep their names
set extra_diodes 0
foreach inst [$::block getInsts] {
  if {[regexp {^antenna_extra_(\d+)$} [$inst getName] -> number]} {
    set extra_diodes [expr {max($extra_diodes, $number + 1)}]
  }
}
# each layer's limit without a diode, and what a diode adds to it
set file [open $::env(TECH_LEF)]
foreach line [split [read $file] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
  } elseif {[regexp {ANTENNADIFF(SIDE)?AREARATIO PWL (.*);} $line -> side points]} {
    set kind [expr {$side ne "" ? "Side" : "Gate"}]
    set points [regexp -all -inline {[0-9.]+} $points]
    set plain_limit($layer,$kind) [lindex $points 1]
    lassign [lrange $points end-3 end] x0 y0 x1 y1
    set diode_gain($layer,$kind) [expr {$diode_area * ($y1 - $y0) / ($x1 - $x0)}]
  }
}
close $file

proc gate_area {iterm} {
  set mterm [$iterm getMTerm]
  if {![$mterm hasDefaultAntennaModel]} {
    return 0.0
  }
  set area 0.0
  foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
    set area [expr {$area + [lindex $pair 0]}]
  }
  return $area
}

proc add_diodes {} {
  set report $::env(STAGE_DIR)/antenna_nets.rpt
  check_antennas -report_file $report
  set file [open $report]
  set names [regexp -all -inline -line {^Net: (\S+)} [read $file]]
  close $file
  set candidates {}
  foreach {match name} $names {
    lappend candidates [$::block findNet [string map {\\ {}} $name]]
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $::diode_master} {
        lappend candidates $net
        break
      }
    }
  }
  set added 0
  foreach net [lsort -unique $candidates] {
    set diodes 0.0
    array unset pins
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $::diode_master} {
        set diodes [expr {$diodes + $::diode_area}]
      } else {
        set pins([string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]) $iterm
      }
    }
    check_antennas -verbose -net [$net getName] -report_file $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set pin ""
    set count 0
    foreach line $lines {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
        set name [string map {\\ {}} $name]
        set pin [expr {[info exists pins($name)] ? $name : ""}]
      } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> partial]} {
      } elseif {$pin ne "" && [regexp {Required ratio:\s+([0-9.]+) \((Gate|Side) area\)} $line -> required kind] && $required > 0} {
        set gate [gate_area $pins($pin)]
        if {$gate <= 0} {
          continue
        }
        # only a part of the net that reaches a diode has a limit above the plain one
        if {![info exists ::plain_limit($layer,$kind)]} {
          continue
        }
        set ratio $partial
        if {$required > $::plain_limit($layer,$kind) + 0.01} {
          set ratio [expr {$partial * ($gate + $diodes) / $gate}]
        }
        set limit [expr {$required * (1 - $::env(ANTENNA_SIGNOFF_MARGIN) / 100.0)}]
        if {$ratio > $limit} {
          set need [expr {min(8, int(ceil(($ratio - $limit) / ((1 - $::env(ANTENNA_SIGNOFF_MARGIN) / 100.0) * $::diode_gain($layer,$kind)))))}]
          if {$need > $count} {
            set count $need
            set worst $pins($pin)
          }
        }
      }
    }
    if {$count == 0} {
      continue
    }
    set box [$worst getBBox]
    # clock nets are kept from every repair, but a diode leaves their timing be
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $::block $::diode_master antenna_extra_$::extra_diodes]
      incr ::extra_diodes
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm $::diode_pin] connect $net
      incr added
    }
    $net setDoNotTouch $kept
  }
  global_connect
  puts "antenna: $added diodes added where sign-off's reading breaks the ratios"
  return $added
}
