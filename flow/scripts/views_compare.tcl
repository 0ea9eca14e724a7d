set mode $::env(VIEWS_MODE)
set side $::env(VIEWS_COMPARE_SIDE)
set out $::env(VIEWS_COMPARE)
set work $::env(VIEWS_COMPARE_WORK)
set masters {}

source $::env(FLOW_SCRIPTS)/views_ports.tcl

# arcs that neither side times
set left_out {
  {rst_n hold}   "left out, the reset is a false path for hold on both sides"
  {hresetn hold} "left out, the reset is a false path for hold on both sides"
}

# every port delay is zero at the clock's edge, so that both sides see the
# ports alike
proc zero_delay {command args} {
  set index [lsearch -exact $args -reference_pin]
  if {$index >= 0} {
    set args [lreplace $args $index $index+1]
  }
  set index [lsearch -exact [lmap word $args {string is double -strict $word}] 1]
  if {$index < 0} {
    error "views_compare: $command $args has no delay"
  }
  lset args $index 0.0
  project_$command {*}$args
}

proc path_figure {port kind delay} {
  if {$kind eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -to $::capture -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return none
  }
  set path [lindex $paths 0]
  if {$kind eq "output"} {
    return [format %.4f [sta::time_sta_ui [$path data_arrival_time]]]
  }
  set slack [get_property $path slack]
  set clock [get_property $path endpoint_clock]
  if {$delay eq "max"} {
    return [format %.4f [expr {[get_property $clock period] - $slack}]]
  }
  return [format %.4f [expr {-$slack}]]
}

proc figures {cases} {
  set rows {}
  foreach {port kind clock} $cases {
    if {[llength [get_ports -quiet $port]] == 0} {
      error "views_compare: no port $port"
    }
    if {$kind eq "input"} {
      set arcs {setup max hold min}
    } else {
      set arcs {latest max earliest min}
    }
    set ::capture [get_clocks [expr {[dict exists $::masters $clock] ? [dict get $::masters $clock] : $clock}]]
    foreach {arc delay} $arcs {
      lappend rows [list $port $arc [path_figure $port $kind $delay]]
    }
  }
  return $rows
}

proc read_text {file} {
  if {![file exists $file]} {
    error "views_compare: $file not found, so the flat side has not run"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

if {$side eq "flat"} {
  source $::env(FLOW_SCRIPTS)/load.tcl
  if {![info exists ::env(HANDOFF_VIEWS)]} {
    error "views_compare: HANDOFF_VIEWS is not set, so the flat side would drive its inputs"
  }
  read_spef $::env(VIEWS_SPEF)
  foreach command {set_input_delay set_output_delay} {
    rename $command project_$command
    interp alias {} $command {} zero_delay $command
  }
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC)
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename project_$command $command
  }
  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold 0.0 [all_clocks]
  unset_path_exceptions -setup -from [get_ports $bounded_resets]

  # the model's wrapper, with the block's ports
  set buses {}
  set scalars {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set direction [string map {INOUT inout INPUT input OUTPUT output} [$bterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $buses $bus] || $bit > [lindex [dict get $buses $bus] 1]} {
        dict set buses $bus [list $direction $bit]
      }
    } else {
      dict set scalars $name $direction
    }
  }
  set handle [open $work.wrapper.v w]
  set ports [concat [dict keys $buses] [dict keys $scalars]]
  puts $handle "module views_wrapper ([join $ports {, }]);"
  dict for {bus info} $buses {
    puts $handle "  [lindex $info 0] \[[lindex $info 1]:0\] $bus;"
  }
  dict for {name direction} $scalars {
    puts $handle "  $direction $name;"
  }
  puts $handle "  $::env(DESIGN) u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $handle "endmodule"
  close $handle

  write_sdc -no_timestamp $work.flat.sdc
  set handle [open $work.flat.new w]
  foreach row [figures $cases] {
    puts $handle [join $row]
  }
  close $handle
  file rename -force $work.flat.new $work.flat
  puts "views_compare: flat figures of $mode written to $work.flat"
  exit 0
}

if {![info exists ::env(VIEWS_COMPARE_TOLERANCE)]} {
  error "views_compare: VIEWS_COMPARE_TOLERANCE is not set"
}
set tolerance $::env(VIEWS_COMPARE_TOLERANCE)
if {![file exists $::env(VIEWS_LIBERTY)]} {
  error "views_compare: model $::env(VIEWS_LIBERTY) not found"
}
read_liberty $::env(VIEWS_LIBERTY)
read_verilog $work.wrapper.v
link_design views_wrapper

# the clocks at the model's ports, fmt_clk at the port of its master in
# this mode, with the tree's latency in the model's arcs
set flat [read_text $work.flat.sdc]
foreach line [split [string map [list "\\\n" " "] $flat] \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> name period]} {
    create_clock -name $name -period $period [get_ports $name]
  } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> name master]} {
    dict set masters $name $master
  }
}
foreach {port kind clock} $cases {
  if {![dict exists $masters $clock] && [llength [get_clocks -quiet $clock]] == 0} {
    error "views_compare: clock $clock of $port is not in $work.flat.sdc"
  }
}
set_propagated_clock [all_clocks]

# the model's delays are not derated, its checks are: the block's own
# derates go on its cells as a top would put them
set derates {}
foreach line [split $flat \n] {
  if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> which value]} {
    set_timing_derate $which $value
    lappend derates $which
  }
}
if {[lsort $derates] ne {-early -late}} {
  error "views_compare: $work.flat.sdc gives derates '$derates', not one early and one late"
}

foreach {port kind clock} $cases {
  if {[dict exists $masters $clock]} {
    set clock [dict get $masters $clock]
  }
  if {$kind eq "input"} {
    set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
  } else {
    set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
    set_load 0.020 [get_ports $port]
  }
}

# flat figures, one arc a line
set reference {}
foreach line [split [string trim [read_text $work.flat]] \n] {
  if {[llength $line] != 3 || !([string is double -strict [lindex $line 2]] || [lindex $line 2] eq "none")} {
    error "views_compare: unparsed line in $work.flat: '$line'"
  }
  dict set reference [lrange $line 0 1] [lindex $line 2]
}

set compared 0
set misses {}
set largest 0.0
set largest_arc -
set rows [figures $cases]
if {[dict size $reference] != [llength $rows]} {
  error "views_compare: $work.flat holds [dict size $reference] arcs, the model [llength $rows]"
}

set handle [open $out w]
puts $handle "views_compare $mode [file tail $::env(VIEWS_LIBERTY)], tolerance $tolerance ns"
puts $handle [format "%-16s %-9s %9s %9s %9s  %s" port arc model_ns flat_ns diff_ns result]
foreach row $rows {
  lassign $row port arc model
  if {![dict exists $reference [list $port $arc]]} {
    error "views_compare: no flat figure for $port $arc"
  }
  set flat_figure [dict get $reference [list $port $arc]]
  set difference -
  if {[dict exists $left_out [list $port $arc]]} {
    set result [dict get $left_out [list $port $arc]]
  } elseif {$model eq "none" || $flat_figure eq "none"} {
    set result "MISS, no path on one side"
    lappend misses "$port $arc"
  } else {
    incr compared
    set difference [format %.4f [expr {$model - $flat_figure}]]
    if {abs($difference) > $largest} {
      set largest [expr {abs($difference)}]
      set largest_arc "$port $arc"
    }
    if {abs($difference) > $tolerance} {
      set result MISS
      lappend misses "$port $arc"
    } else {
      set result ok
    }
  }
  if {$port in $bounded_resets && $arc eq "setup"} {
    append result ", flat without the reset bound"
  }
  puts $handle [format "%-16s %-9s %9s %9s %9s  %s" $port $arc $model $flat_figure $difference $result]
}

set summary "$compared arcs compared, largest difference [format %.4f $largest] ns ($largest_arc), [dict size $left_out] left out"
if {[llength $misses] == 0} {
  puts $handle "views_compare: pass, $summary"
} else {
  puts $handle "views_compare: FAIL, [llength $misses] beyond $tolerance ns ([join $misses {, }]), $summary"
}
close $handle

set handle [open $out]
puts -nonewline [read $handle]
close $handle
if {[llength $misses] > 0} {
  error "views_compare: $mode, [llength $misses] arcs beyond $tolerance ns: [join $misses {, }]"
}
