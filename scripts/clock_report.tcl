source $::env(FLOW_SCRIPTS)/load.tcl

set mode $::env(CLOCK_MODE)
set corner $::env(CORNER)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set out $::env(CLOCK_REPORT)

set ::clock_tree_built 1
load_timing $mode
set_propagated_clock [all_clocks]

# extracted wires where the stage has them, else estimates from the placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    error "clock_report: parasitics $::env(CLOCK_SPEF) not found"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted [file tail $::env(CLOCK_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

set failures 0
set lines {}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_report: no clock arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

proc spread {name pins limit} {
  if {[llength $pins] == 0} {
    error "clock_report: $name has no clock pins"
  }
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set value [arrival $pin]
    if {$value < $low} {
      set low $value
      set early [get_full_name $pin]
    }
    if {$value > $high} {
      set high $value
      set late [get_full_name $pin]
      set ::latest_pin $pin
    }
  }
  set skew [expr {$high - $low}]
  set status pass
  if {$skew > $limit} {
    set status FAIL
    incr ::failures
  }
  lappend ::lines [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f  %s" $name [llength $pins] $low $high $skew $limit $status]
  lappend ::details "$name earliest $early latest $late"
  return [list $low $high]
}

proc clock_pin_of {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  error "clock_report: [get_full_name $pin] belongs to no register"
}

# the switch enables are clocked at the switch inputs, ahead of every tree;
# they are found behind the hold gates, through any single-input cells
set enables {}
foreach {gate pin} {u_clocks.u_fmt_bc_hold A u_clocks.u_fmt_bc2x_hold B} {
  set iterm [[$block findInst $gate] findITerm $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
      break
    }
    # repair leaves buffers, delay cells and inverter pairs on the way
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set iterm [lindex $inputs 0]
  }
  if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
    error "clock_report: no enable flop behind $gate/$pin"
  }
  lappend enables "[string map {\\ {}} [$driver getName]]/CLK"
}
if {[llength $enables] != 2} {
  error "clock_report: expected the two switch enable flops, found [llength $enables]"
}

# the stages from the clock port to one register, walked back through the
# drivers; a gate's or flop's clock input is followed, elsewhere the input
# with the latest clock arrival, since held inputs carry none
proc stage_kind {name master} {
  foreach {pattern kind} {
    {u_clocks.u_*_tmux} "test multiplexer"
    {u_clocks.u_fmt_*} "switch"
    {clock_*_lead} "lead"
    {clock_*_spine*} "spine stage"
    {clock_pad*} "pad"
    {clock_*_gates*} "gate tap"
    {clock_*_tap*} "tap"
    {clkbuf_0_*} "tree root"
    {clkbuf_leaf_*} "tree leaf"
    {clkbuf_*} "tree level"
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  if {[string match *sdlclkp* $master]} {
    return "clock gate"
  }
  if {[string match input* $name]} {
    return "port buffer"
  }
  return "other"
}

proc clock_stages {pin} {
  set rows {}
  set current $pin
  set edge rise
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port eq ""} {
        error "clock_report: no driver of [get_full_name $current]"
      }
      set rows [linsert $rows 0 [list port [get_full_name $port] "" [get_property $port arrival_max_$edge]]]
      return $rows
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set at [get_property $driver arrival_max_$edge]
    if {![string is double -strict $at] || abs($at) > 1e6} {
      error "clock_report: no clock arrival at [get_full_name $driver]"
    }
    set rows [linsert $rows 0 [list [stage_kind $name $master] $name $master $at]]
    # an inverter passes the other edge
    if {[string match *inv* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input lib_pin_name] eq "CLK"} {
        set next $input
      }
    }
    if {$next eq ""} {
      set latest -1e9
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $input clocks]] == 0} {
          continue
        }
        set value [get_property $input arrival_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6 && $value > $latest} {
          set latest $value
          set next $input
        }
      }
    }
    if {$next eq ""} {
      error "clock_report: no clock input on $name"
    }
    set current $next
  }
  error "clock_report: no clock port within 64 stages of [get_full_name $pin]"
}

set clocks {}
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} {
    lappend clocks $clock
  }
}
if {[llength $clocks] == 0} {
  error "clock_report: mode $mode defines no clock"
}

# each domain, and its insertion from the clock's port
set details {}
set insertion {}
foreach clock $clocks {
  set name [get_name $clock]
  set pins {}
  set enable_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name $pin] in $enables} {
      lappend enable_pins $pin
    } else {
      lappend pins $pin
    }
  }
  set domain($name) $pins
  lassign [spread "domain $name" $pins $skew_limit] low high
  set stages($name) [list $latest_pin [clock_stages $latest_pin]]
  set status pass
  if {$high > $insertion_limit} {
    set status FAIL
    incr failures
  }
  lappend insertion [format "%-34s %8.3f %8.3f %8.3f  %s" "insertion $name" $low $high $insertion_limit $status]
  foreach pin $enable_pins {
    lappend details [format "switch enable %s: its clock pin rises at %.3f ns, on the leg's falling edge, outside the skew" [get_full_name $pin] [arrival $pin]]
  }
}

# registers at both ends of the crossings between the trees
set crossings {{bc_clk core_clk capture} {core_clk bc_clk hand-over} {bc_clk fmt_clk output}}
foreach crossing $crossings {
  lassign $crossing from to title
  if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} {
    continue
  }
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    error "clock_report: no paths from $from to $to in $mode"
  }
  set pins [dict create]
  foreach path $paths {
    # the reset pins carry a start time on core_clk and are no register
    if {[get_ports -quiet [get_full_name [get_property $path startpoint]]] ne ""} {
      continue
    }
    dict set pins [get_full_name [clock_pin_of [get_property $path startpoint]]] 1
    dict set pins [get_full_name [get_property $path endpoint_clock_pin]] 1
  }
  set objects {}
  foreach pin [dict keys $pins] {
    if {$pin ni $enables} {
      lappend objects [get_pins $pin]
    }
  }
  spread "$title $from->$to" $objects $skew_limit
}

# in shift every register shares scan_clk
if {$mode eq "shift"} {
  set all {}
  foreach clock $clocks {
    set all [concat $all $domain([get_name $clock])]
  }
  spread "shift, all registers" $all $skew_limit
}

# slew at the clock pins of the registers, for the record
set worst_slew 0.0
foreach clock $clocks {
  foreach pin $domain([get_name $clock]) {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
}

set file [open $out w]
puts $file "mode $mode corner $corner parasitics $parasitics"
puts $file "arrivals are late (setup) clock arrivals in ns, derates included"
puts $file ""
puts $file [format "%-34s %6s %8s %8s %8s %8s  %s" group pins min_ns max_ns skew_ns limit status]
foreach line $lines {
  puts $file $line
}
puts $file ""
puts $file [format "%-34s %8s %8s %8s  %s" port min_ns max_ns limit status]
foreach line $insertion {
  puts $file $line
}
puts $file ""
puts $file [format "clock_pin_slew_max_ns %.3f" $worst_slew]
foreach line $details {
  puts $file $line
}
puts $file ""
foreach clock $clocks {
  set name [get_name $clock]
  lassign $stages($name) register rows
  puts $file "stages of $name to its latest register [get_full_name $register]"
  puts $file [format "  %-17s %-48s %-30s %8s %8s" stage cell master at_ns incr_ns]
  set previous 0.0
  foreach row $rows {
    lassign $row kind cell master at
    puts $file [format "  %-17s %-48s %-30s %8.3f %8.3f" $kind $cell $master $at [expr {$at - $previous}]]
    set previous $at
  }
  set at [arrival $register]
  puts $file [format "  %-17s %-48s %-30s %8.3f %8.3f" register [get_full_name $register] "" $at [expr {$at - $previous}]]
  puts $file ""
}
if {$failures > 0} {
  puts $file "result FAIL $failures"
} else {
  puts $file "result pass"
}
close $file

if {$failures > 0} {
  puts "clock_report: $failures limits missed in $mode at $corner, see $out"
  exit 1
}
