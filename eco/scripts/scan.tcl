source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/common.tcl

set edits_file $::env(ECO_EDITS)
set leaf_share $::env(ECO_LEAF_SHARE)

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "scan: [$inst getName]/$pin is open"
  }
  return [$iterm getNet]
}

# clock leaves are kept from repair; the mark is lifted for the connection only
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# new registers and the registers that share their clock and gate
set handle [open $edits_file]
set registers {}
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "clock"} {
    continue
  }
  set inst [$block findInst [db_name [lindex $fields 1]]]
  if {$inst eq "NULL"} {
    error "scan: register [lindex $fields 1] not found"
  }
  # clock gates on the same net are no peers
  set peers {}
  foreach name [lrange $fields 2 end] {
    set peer [$block findInst [db_name $name]]
    if {$peer eq "NULL"} {
      error "scan: clock peer $name not found"
    }
    if {[$peer findITerm SCD] ne "NULL"} {
      lappend peers $peer
    }
  }
  if {[llength $peers] == 0} {
    error "scan: no scan flop shares the clock of [lindex $fields 1]"
  }
  lappend registers $inst
  set peers_of([$inst getName]) $peers
}
close $handle
if {[llength $registers] == 0} {
  error "scan: $edits_file names no new register"
}

# clock: the leaf of the nearest peer, at most leaf_share new registers to a leaf
set touched {}
array set joined {}
foreach inst $registers {
  set best ""
  foreach peer [lsort -command [list apply {{inst a b} {expr {[distance $inst $a] - [distance $inst $b]}}} $inst] $peers_of([$inst getName])] {
    set leaf [pin_net $peer CLK]
    if {![info exists joined([$leaf getName])] || $joined([$leaf getName]) < $leaf_share} {
      set best $peer
      break
    }
  }
  if {$best eq ""} {
    error "scan: every clock leaf near [$inst getName] is full"
  }
  set leaf [pin_net $best CLK]
  join_net [$inst findITerm CLK] $leaf
  incr joined([$leaf getName])
  lappend touched [$leaf getName]
  set nearest([$inst getName]) $best
}

# scan enable: the new registers beside one scan enable net of the layout
# share a buffer of their own, a few to a buffer and placed among them. The
# net is constant in every mode's timing, so no repair sees its slew; the
# buffer keeps its size, since timing repair would size it down.
set groups [dict create]
foreach inst $registers {
  dict lappend groups [[pin_net $nearest([$inst getName]) SCE] getName] $inst
}
set buffers {}
dict for {source members} $groups {
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
  for {set first 0} {$first < [llength $members]} {incr first $::env(ECO_SCAN_ENABLE_SHARE)} {
    set chunk [lrange $members $first [expr {$first + $::env(ECO_SCAN_ENABLE_SHARE) - 1}]]
    set cx 0
    set cy 0
    foreach inst $chunk {
      lassign [$inst getLocation] ix iy
      incr cx $ix
      incr cy $iy
    }
    set name "$::env(ECO_PREFIX)_scan_enable_[llength $buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SCAN_ENABLE_CELL)] $name]
    $buffer setLocation [expr {$cx / [llength $chunk]}] [expr {$cy / [llength $chunk]}]
    $buffer setPlacementStatus PLACED
    join_net [$buffer findITerm A] [$block findNet $source]
    set branch [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $branch
    foreach inst $chunk {
      [$inst findITerm SCE] connect $branch
    }
    $buffer setDoNotTouch 1
    lappend buffers $buffer
    lappend touched $source [$branch getName]
  }
}
set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1
legalize {{inst} {string match "$::env(ECO_PREFIX)_scan_enable_*" [$inst getName]}}
set file [open $::env(STAGE_DIR)/added.rpt w]
puts $file [join [lmap buffer $buffers {$buffer getName}] \n]
close $file

# chain: the new registers go in one run in front of the peer nearest their
# middle, in order of distance from that peer's scan source
set x 0
set y 0
foreach inst $registers {
  lassign [$inst getLocation] ix iy
  incr x $ix
  incr y $iy
}
set x [expr {$x / [llength $registers]}]
set y [expr {$y / [llength $registers]}]
set anchor ""
set anchor_distance inf
foreach inst $registers {
  foreach peer $peers_of([$inst getName]) {
    lassign [$peer getLocation] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $anchor_distance} {
      set anchor $peer
      set anchor_distance $d
    }
  }
}
set source [pin_net $anchor SCD]
set driver ""
foreach iterm [$source getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
set remaining $registers
set previous $source
set at [expr {$driver ne "" ? $driver : $anchor}]
set order {}
while {[llength $remaining] > 0} {
  set remaining [lsort -command [list apply {{at a b} {expr {[distance $at $a] - [distance $at $b]}}} $at] $remaining]
  set next [lindex $remaining 0]
  set remaining [lrange $remaining 1 end]
  join_net [$next findITerm SCD] $previous
  lappend touched [$previous getName]
  set previous [pin_net $next Q]
  set at $next
  lappend order [$next getName]
}
[$anchor findITerm SCD] disconnect
join_net [$anchor findITerm SCD] $previous
lappend touched [$previous getName]

set file [open $::env(STAGE_DIR)/scan.rpt w]
puts $file "registers [llength $registers]"
puts $file "inserted_before [$anchor getName]"
puts $file "scan_source [$source getName]"
foreach name $order {
  puts $file "run $name clock [[pin_net [$block findInst $name] CLK] getName] beside [$nearest($name) getName]"
}
close $file
write_nets $::env(STAGE_DIR)/touched.rpt $touched
puts "scan: [llength $registers] registers in front of [$anchor getName], on [array size joined] clock leaves and [llength $buffers] scan enable buffers"

save_stage
