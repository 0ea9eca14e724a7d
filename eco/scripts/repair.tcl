source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/common.tcl

set ::clock_tree_built 1
load_timing $::env(ECO_MODE)
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1

foreach name [read_names $::env(ECO_ADDED)] {
  set added($name) 1
}

# new loads far from the driver of a net of the layout, or more than a few of
# them, hang behind a buffer beside that driver, so that the net keeps its
# wire and repeaters and its own loads their timing; a new cell marked to
# keep its size, such as a scan enable buffer, keeps its connection too
set isolate_distance [dbu $::env(ECO_ISOLATE_UM)]
set isolate_master [[ord::get_db] findMaster $::env(ECO_ISOLATE_CELL)]
set isolated 0
set isolation_buffers {}
set isolation_report {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [info exists added([$driver getName])]} {
    continue
  }
  lassign [$driver getLocation] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [info exists added([[$iterm getInst] getName])] && ![[$iterm getInst] isDoNotTouch]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $isolate_distance} {
        set far 1
      }
    }
  }
  if {[llength $loads] == 0 || ($far eq "" && [llength $loads] < $::env(ECO_ISOLATE_LOADS))} {
    continue
  }
  incr isolated
  set farthest 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    set farthest [expr {max($farthest, abs($lx - $dx) + abs($ly - $dy))}]
  }
  lappend isolation_report [format "isolated %s: %d new loads, farthest %.0f um" [$net getName] [llength $loads] [microns $farthest]]
  set name "$::env(ECO_PREFIX)_isolate_$::env(ECO_STAGE_TAG)_$isolated"
  set buffer [odb::dbInst_create $block $isolate_master $name]
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
    $load setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set added($name) 1
  lappend isolation_buffers $name
}
puts "repair: $isolated nets of the layout give their far new loads a buffer"

# the new registers and the repeaters keep the drive that their long wires
# were planned for, since timing repair sizes down what is off its paths
proc planned {inst} {
  return [expr {[string match "$::env(ECO_PREFIX)_repeat_*" [$inst getName]] || [$inst findITerm SCD] ne "NULL"}]
}

# repair reaches only the new cells and the nets that they drive, and on
# extracted wires also the nets of the layout that feed new cells, whose
# slew the new loads can break; every other cell and net keeps its mark,
# which comes back afterwards
set marked_cells {}
set marked_nets {}
set free_nets 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marked_cells [$inst getName]
  } elseif {![info exists added([$inst getName])] || [planned $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net isDoNotTouch]} {
    lappend marked_nets [$net getName]
    continue
  }
  set free 0
  foreach iterm [$net getITerms] {
    if {([$iterm isOutputSignal] || $::env(ECO_PARASITICS) eq "extracted") && [info exists added([[$iterm getInst] getName])]} {
      set free 1
      break
    }
  }
  if {$free} {
    incr free_nets
  } else {
    $net setDoNotTouch 1
  }
}

set cells_before [llength [$block getInsts]]
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
  set site([$inst getName]) [$inst getLocation]
}

# every other cell keeps its site through the repairs too
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst isDoNotTouch]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# after routing, the repair reads the extracted wires of the slow corner
if {$::env(ECO_PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file [dict get $::env(EXTRACTION_RULES) slow]
} else {
  estimate_parasitics -placement
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# the last round mends only the limits on the wires of the round before
if {$::env(ECO_TIMING_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  # hold only before routing: a delay cell put on a routed net in a later
  # round drives a wire that the extraction has not seen yet
  if {$::env(ECO_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }

  # timing repair sizes down drivers off the critical paths, the scan enable
  # among them, so the limits are repaired again
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}

# cells that this stage added, resized or moved
proc changed {inst} {
  set name [$inst getName]
  return [expr {![info exists ::before($name)] || $::before($name) ne [[$inst getMaster] getName]
    || $::site($name) ne [$inst getLocation] || $name in $::isolation_buffers}]
}

# new, resized and moved cells find sites that leave their pins reachable;
# the rest stay, since their nets are not routed again
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [changed $inst]} {
    lappend moving $inst
  }
}
place_clear $moving
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach name $marked_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach name $marked_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# every net of a cell that this stage added, resized or moved is routed again
set touched {}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[changed $inst]} {
    if {![info exists before($name)]} {
      lappend repaired $name
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
write_nets $::env(STAGE_DIR)/touched.rpt $touched
set file [open $::env(STAGE_DIR)/added.rpt w]
puts $file [join [concat $isolation_buffers $repaired] \n]
close $file
set file [open $::env(STAGE_DIR)/repair.rpt w]
puts $file "isolated_nets $isolated"
puts $file "free_nets $free_nets"
puts $file "cells_added_by_repair [expr {[llength [$block getInsts]] - $cells_before}]"
puts $file [join $isolation_report \n]
foreach corner {slow fast} {
  puts $file [format "%-6s setup_wns_ns %8.3f hold_wns_ns %8.3f (%s wires)" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $::env(ECO_PARASITICS)]
}
close $file
puts "repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

save_stage
