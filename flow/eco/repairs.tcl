# last repairs on the extracted wires, since each change is routed and
# extracted again: setup with the 0.15 ns by which this extraction can read a
# path faster than sign-off's (r29 estimates), which also mends what the
# recovery's new routes cost, then hold, then the limits, which the new
# buffers of the first two can break
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.02
repair_design -slew_margin 10 -cap_margin 10

# drivers of nets whose slew this extraction reads within a quarter of the
# limit are sized up one step. Sign-off read a net that the recovery's smaller
# driver left 0.555 ns slow where this extraction read it under 0.45 ns, and
# a buffer added on such a net instead cost a path to a memory 0.18 ns.
set slew_report $::env(STAGE_DIR)/slew_quarter.rpt
set_max_transition 0.375 [current_design]
report_check_types -max_slew -violators -corner slow > $slew_report
set drivers {}
set handle [open $slew_report]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_property $pin clocks]] > 0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
close $handle
set sized 0
foreach name [lsort -unique $drivers] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family drive]} {
    continue
  }
  foreach step {1 2 4 6 8 12 16} {
    set larger [[ord::get_db] findMaster ${family}_$step]
    if {$step <= $drive || $larger eq "NULL"} {
      continue
    }
    set barred 0
    foreach pattern $::env(REPAIR_DONT_USE) {
      if {[string match $pattern [$larger getName]]} {
        set barred 1
      }
    }
    if {!$barred} {
      $inst swapMaster $larger
      incr sized
    }
    break
  }
}
puts "repairs: $sized drivers sized up on nets within a quarter of the slew limit"

# memory read data: sign-off read the net of one memory output 21% above this
# extraction and past the memory's capacitance limit (27.59 fF against
# 27.56 fF), so the load buffer of a net that this extraction reads over three
# quarters of the limit moves beside the memory pin
foreach lib $::env(SRAM_LIBS) {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
    error "repairs: no cell in $lib"
  }
  set limits [lmap {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {set value}]
  if {[llength $limits] == 0} {
    error "repairs: no capacitance limit in $lib"
  }
  set cap_limit($cell) [tcl::mathfunc::min {*}$limits]
}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set limit $cap_limit([$master getName])
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    set cap [get_property [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin_name]]] capacitance]
    if {$cap <= 0.75 * $limit} {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$buffer eq "" || ![regexp {__(buf|clkbuf)_} [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
      puts [format "repairs: %s reads %.4f pF against %.4f pF, and has no single load buffer to move" $pin_name $cap $limit]
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
      set y [expr {[$macro yMin] - [dbu 8]}]
    } else {
      set y [expr {[$macro yMax] + [dbu 5]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "repairs: %s reads %.4f pF against %.4f pF, its buffer %s moves beside it" $pin_name $cap $limit [$buffer getName]]
    incr moved
  }
}
puts "repairs: $moved memory output buffers moved beside their pins"

# a diode beside each memory pin that ANTENNA_DIODE_PINS names
set index 0
foreach name $::env(ANTENNA_DIODE_PINS) {
  set split [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]] eq "NULL"} {
    error "repairs: no pin $name for a diode"
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DIODE_CELL)] antenna_pin_$index]
  set pin [$iterm getBBox]
  $diode setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $diode setPlacementStatus PLACED
  foreach diode_iterm [$diode getITerms] {
    if {[[$diode_iterm getMTerm] getSigType] eq "SIGNAL"} {
      $diode_iterm connect [$iterm getNet]
    }
  }
  incr index
}
puts "repairs: $index diodes beside named memory pins"

# the constraints again, with their own slew limit
load_timing func10g
