set out $::env(SYNTH_DIR)
set top $::env(DESIGN)

set_thread_count $::env(THREADS)

# slow corner first, so its units count; memories last
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# registers stay as the rtl names them, never as their complement
set_flatten_separator .
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist -flat $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt

# cells and area by unit, for the choice of LANES; the flat netlist names
# only registers by their unit, so each gate takes the unit of most of the
# cells that it drives
set units [list u_capture u_sequencer u_train u_formatter u_ahb u_config u_clocks]
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  lappend units "g_lane\[$lane\].u_lane"
}
set macros 0
set pending {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macros
    continue
  }
  set area($name) [get_property $cell area]
  set owner($name) ""
  foreach unit $units {
    if {[string first "$unit." $name] == 0} {
      set owner($name) $unit
      break
    }
  }
  if {$owner($name) eq ""} {
    set readers {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        lappend readers [get_full_name [get_cells -of_objects $load]]
      }
    }
    set loads($name) $readers
    lappend pending $name
  }
}
set changed 1
while {$changed && [llength $pending] > 0} {
  set changed 0
  set still {}
  foreach name $pending {
    array unset votes
    foreach reader $loads($name) {
      if {[info exists owner($reader)] && $owner($reader) ne ""} {
        incr votes($owner($reader))
      }
    }
    set best ""
    set most 0
    foreach unit [lsort [array names votes]] {
      if {$votes($unit) > $most} {
        set best $unit
        set most $votes($unit)
      }
    }
    if {$best eq ""} {
      lappend still $name
    } else {
      set owner($name) $best
      set changed 1
    }
  }
  set pending $still
}
foreach unit [concat $units other] {
  set count($unit) 0
  set unit_area($unit) 0.0
}
foreach name [array names owner] {
  set unit [expr {$owner($name) eq "" ? "other" : $owner($name)}]
  incr count($unit)
  set unit_area($unit) [expr {$unit_area($unit) + $area($name)}]
}
set file [open $out/unit_cells.rpt w]
puts $file [format "%-20s %8s %12s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [concat $units other] {
  puts $file [format "%-20s %8d %12.1f" $unit $count($unit) $unit_area($unit)]
  incr total $count($unit)
  set total_area [expr {$total_area + $unit_area($unit)}]
}
puts $file [format "%-20s %8d %12.1f" total $total $total_area]
puts $file [format "%-20s %8d" macros $macros]
puts $file [format "%-20s %8d" lanes $::env(LANES)]
close $file
