source $::env(FLOW_SCRIPTS)/load.tcl

set lef $::env(VIEWS_LEF)
set def $::env(VIEWS_DEF)
set out $::env(VIEWS_LEF_CHECK)
set design $::env(DESIGN)
set failures {}

foreach file [list $lef $def] {
  if {![file exists $file]} {
    error "views_lef_check: $file not found"
  }
}

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set bottom_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set closed_layers {}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getRoutingLevel] > $top_level} {
    lappend open_layers $layer
  } elseif {[$layer getRoutingLevel] >= $bottom_level} {
    lappend closed_layers $layer
  }
}

proc box_text {layer box} {
  return "[$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# the layout holds nothing above the routing but the supply straps, so the
# abstract may leave those layers open
set power_nets [list $::env(POWER_NET) $::env(GROUND_NET)]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] in $open_layers && [$net getName] ni $power_nets} {
        lappend failures "special net [$net getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] in $open_layers} {
      lappend failures "cell $name has a shape on [[$box getTechLayer] getName]"
      break
    }
  }
}
set open_names [lmap layer $open_layers {$layer getName}]
set handle [open $def]
set in_nets 0
while {[gets $handle line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach name $open_names {
      if {[regexp "\\m$name\\M" $line]} {
        lappend failures "a signal wire runs on $name: [string trim $line]"
      }
    }
  }
}
close $handle
if {!$in_nets} {
  lappend failures "no NETS section in $def"
}

# the abstract, as a library cell beside the layout
read_lef $lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "views_lef_check: $lef has no macro $design"
}

set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures "size [$master getWidth] by [$master getHeight], the die is [$die dx] by [$die dy] (database units)"
}

# every port with its direction, use and shapes, and no other pin
set mterms {}
foreach mterm [$master getMTerms] {
  dict set mterms [$mterm getName] $mterm
}
set signal_pins 0
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $mterms $name]} {
    lappend failures "port $name has no pin"
    continue
  }
  set mterm [dict get $mterms $name]
  dict unset mterms $name
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend failures "pin $name is [$mterm getIoType] [$mterm getSigType], the port [$bterm getIoType] [$bterm getSigType]"
  }
  set wanted {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend wanted [box_text [$box getTechLayer] $box]
    }
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend written [box_text [$box getTechLayer] $box]
    }
  }
  if {[lsort $wanted] ne [lsort $written]} {
    lappend failures "pin $name has shapes {[lrange [lsort $written] 0 2]}, the port {[lrange [lsort $wanted] 0 2]}"
  }
  if {$name in $power_nets} {
    dict set supplies $name $written
    foreach shape $written {
      if {[lindex $shape 0] ni $open_names} {
        lappend failures "supply pin $name has a shape on [lindex $shape 0], below the chip's straps"
      }
    }
    if {[llength $written] == 0} {
      lappend failures "supply pin $name has no shape"
    }
  } else {
    incr signal_pins
  }
}
foreach name $power_nets {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend failures "the layout has no supply port $name"
  }
}
foreach name [dict keys $mterms] {
  lappend failures "pin $name is no port of the layout"
}

# obstructions close every routing layer over the whole block, and leave the
# straps' layers open
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
foreach layer $closed_layers {
  set name [$layer getName]
  set gap [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]
  if {[dict exists $obstructions $name]} {
    foreach box [dict get $obstructions $name] {
      set gap [odb::subtractSet $gap [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  set holes [odb::getRectangles $gap]
  if {[llength $holes] > 0} {
    set hole [lindex $holes 0]
    lappend failures [format "%s is open over %d areas, the first from (%.3f %.3f) to (%.3f %.3f) um" $name [llength $holes] \
      [microns [$hole xMin]] [microns [$hole yMin]] [microns [$hole xMax]] [microns [$hole yMax]]]
  }
}
foreach name $open_names {
  if {[dict exists $obstructions $name]} {
    lappend failures "$name is obstructed, so the chip's straps can't reach the supply pins"
  }
}

set handle [open $out w]
puts $handle [format "%s: %.2f by %.2f um, %d signal pins, supply pins on %s, obstructions on %s" [file tail $lef] \
  [microns [$master getWidth]] [microns [$master getHeight]] $signal_pins $open_names \
  [join [lmap layer $closed_layers {$layer getName}]]]
# where the chip's straps meet the supply pins
dict for {name shapes} $supplies {
  set centres {}
  set widths {}
  foreach shape $shapes {
    lassign $shape layer xlo ylo xhi yhi
    if {$xhi - $xlo >= $yhi - $ylo} {
      lappend centres [expr {($ylo + $yhi) / 2}]
      lappend widths [expr {$yhi - $ylo}]
      set axis y
    } else {
      lappend centres [expr {($xlo + $xhi) / 2}]
      lappend widths [expr {$xhi - $xlo}]
      set axis x
    }
  }
  set centres [lsort -integer $centres]
  set pitches [lsort -unique [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] {expr {$high - $low}}]]
  puts $handle [format "%s: %d straps on %s, %s um wide, %s from %.2f to %.2f um, every %s um" $name [llength $centres] \
    [join [lsort -unique [lmap shape $shapes {lindex $shape 0}]]] [join [lmap width [lsort -unique $widths] {microns $width}]] \
    $axis [microns [lindex $centres 0]] [microns [lindex $centres end]] [join [lmap pitch $pitches {microns $pitch}]]]
}
if {[llength $failures] == 0} {
  puts $handle "pass"
} else {
  puts $handle [join [lmap failure $failures {string cat "fail: " $failure}] \n]
}
close $handle

if {[llength $failures] > 0} {
  puts [join [lrange $failures 0 19] \n]
  error "views_lef_check: [file tail $lef] fails [llength $failures] checks"
}
puts "views_lef_check: [file tail $lef] passes"
