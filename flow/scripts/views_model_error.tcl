set mode $::env(VIEWS_MODE)
set side $::env(VIEWS_ERROR_SIDE)
set out $::env(VIEWS_ERROR)
set compare_work $::env(VIEWS_COMPARE_WORK)
set sweep_file $::env(VIEWS_ERROR).sweep
set masters {}

# the comparison's ports, its load on the outputs and its slew of zero at
# every input; each port is swept along the axes of its own model tables
source $::env(FLOW_SCRIPTS)/views_ports.tcl
set compare_load 0.020

# sweeps reach the model's own limits, 0.35 pF and 0.5 ns
set largest_load 0.35
set largest_slew 0.5

proc read_text {file} {
  if {![file exists $file]} {
    error "views_model_error: $file not found"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# index points of a port's tables in the written model, by arc, edge and axis,
# from the timing groups of the port's own clock
proc table_points {text port clock} {
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "views_model_error: port $port has no pin in the model"
  }
  set end [string length $text]
  foreach next [list "\n    pin(\"" "\n    bus(\""] {
    set at [string first $next $text [expr {$start + 1}]]
    if {$at > 0 && $at < $end} {
      set end $at
    }
  }
  set body [string range $text $start $end]
  if {![regexp {rise_capacitance : ([0-9.]+);} $body -> capacitance]} {
    error "views_model_error: port $port has no capacitance in the model"
  }
  set points {}
  foreach group [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
    if {![regexp {related_pin : "([^"]+)";} $group -> related] || $related ne $clock} {
      continue
    }
    regexp {timing_type : (\w+);} $group -> type
    switch -glob $type {
      setup_* { set arc setup }
      hold_* { set arc hold }
      *_edge { set arc [expr {[string match *sdf_cond* $group] ? "earliest" : "latest"}] }
      default { continue }
    }
    foreach {-> kind template} [regexp -all -inline {\n\s+(cell_rise|cell_fall|rise_constraint|fall_constraint)\((template_\d+)\)} $group] {
      set edge [expr {[string match *rise* $kind] ? "rise" : "fall"}]
      if {![regexp "lu_table_template\\($template\\) \\{(\[^\}\]*)\\}" $text -> template_text]} {
        error "views_model_error: template $template of $port not found"
      }
      foreach {-> number variable} [regexp -all -inline {variable_(\d) : (\w+);} $template_text] {
        regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $template_text -> values
        set axis [dict get {input_net_transition clock related_pin_transition clock
          total_output_net_capacitance load constrained_pin_transition slew} $variable]
        foreach value [split $values ,] {
          if {$axis eq "load"} {
            set value [expr {$value - $capacitance}]
          }
          dict lappend points [list $arc $edge $axis] [format %.6f [expr {max($value, 0.0)}]]
        }
      }
    }
  }
  if {[dict size $points] == 0} {
    error "views_model_error: port $port has no tables related to $clock in the model"
  }
  return $points
}

# index points within reach on one axis, the midpoint of each gap, and the comparison's value
proc sweep_values {points axis limit compare} {
  set indices {}
  dict for {key values} $points {
    if {[lindex $key 2] ne $axis} {
      continue
    }
    foreach value $values {
      if {$value <= $limit} {
        lappend indices $value
      }
    }
  }
  set values {}
  foreach value [lsort -real -unique $indices] {
    if {[llength $values] > 0} {
      lappend values [format %.6f [expr {([lindex $values end] + $value) / 2.0}]]
    }
    lappend values $value
  }
  return [lsort -real -unique [concat $values [list [format %.6f $compare]]]]
}

proc capture_clock {clock} {
  if {[dict exists $::masters $clock]} {
    return [get_clocks [dict get $::masters $clock]]
  }
  return [get_clocks $clock]
}

# one figure of each edge, clock-to-output for outputs, setup and hold for inputs
proc edge_figures {port kind clock} {
  set capture [capture_clock $clock]
  set rows {}
  if {$kind eq "input"} {
    set arcs {setup max hold min}
  } else {
    set arcs {latest max earliest min}
  }
  foreach {arc delay} $arcs {
    if {$port in $::bounded_resets && $arc eq "hold"} {
      continue
    }
    foreach edge {rise fall} {
      if {$kind eq "input"} {
        set paths [find_timing_paths -${edge}_from [get_ports $port] -to $capture -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1]
      }
      if {[llength $paths] == 0} {
        lappend rows [list $arc $edge none]
        continue
      }
      set path [lindex $paths 0]
      if {$kind eq "output"} {
        set figure [sta::time_sta_ui [$path data_arrival_time]]
      } elseif {$delay eq "max"} {
        set figure [expr {[get_property $capture period] - [get_property $path slack]}]
      } else {
        set figure [expr {-[get_property $path slack]}]
      }
      lappend rows [list $arc $edge [format %.5f $figure]]
    }
  }
  return $rows
}

proc set_port_load {port load} {
  if {$::side eq "flat"} {
    set_load -pin_load $load [get_ports $port]
  } else {
    set_load $load [get_ports $port]
  }
}

# sweeps: the load on each output, the slew at each data input and at each clock
proc sweep {plan} {
  set rows {}
  foreach {axis port clock kind values points} $plan {
    foreach value $values {
      switch $axis {
        load { set_port_load $port $value }
        slew { set_input_transition $value [get_ports $port] }
        clock { set_input_transition $value [get_ports $clock] }
      }
      foreach figure [edge_figures $port $kind $clock] {
        lappend rows [concat $port $axis $value $figure]
      }
    }
    switch $axis {
      load { set_port_load $port $::compare_load }
      slew { set_input_transition 0.0 [get_ports $port] }
      clock { set_input_transition 0.0 [get_ports $clock] }
    }
  }
  return $rows
}

if {$side eq "flat"} {
  source $::env(FLOW_SCRIPTS)/load.tcl
  if {![info exists ::env(HANDOFF_VIEWS)]} {
    error "views_model_error: HANDOFF_VIEWS is not set, so the flat side would drive its inputs"
  }
  read_spef $::env(VIEWS_SPEF)

  # the comparison's port delays of zero, without uncertainty or the reset bound
  proc zero_delay {command args} {
    set index [lsearch -exact $args -reference_pin]
    if {$index >= 0} {
      set args [lreplace $args $index $index+1]
    }
    set index [lsearch -exact [lmap word $args {string is double -strict $word}] 1]
    if {$index < 0} {
      error "views_model_error: $command $args has no delay"
    }
    lset args $index 0.0
    project_$command {*}$args
  }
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
  foreach line [split [read_text $compare_work.flat.sdc] \n] {
    if {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> name master]} {
      dict set masters $name $master
    }
  }

  # the plan follows the model's own index points
  set model [read_text $::env(VIEWS_LIBERTY)]
  set plan {}
  foreach {port kind clock} $cases {
    set source [expr {[dict exists $masters $clock] ? [dict get $masters $clock] : $clock}]
    set points [table_points $model $port $source]
    if {$kind eq "output"} {
      lappend plan load $port $source $kind [sweep_values $points load $largest_load $compare_load] $points
    } else {
      lappend plan slew $port $source $kind [sweep_values $points slew $largest_slew 0.0] $points
    }
    lappend plan clock $port $source $kind [sweep_values $points clock $largest_slew 0.0] $points
  }

  set handle [open $sweep_file.new w]
  puts $handle $plan
  foreach row [sweep $plan] {
    puts $handle [join $row]
  }
  close $handle
  file rename -force $sweep_file.new $sweep_file
  puts "views_model_error: flat sweep of $mode written to $sweep_file"
  exit 0
}

# the model in the comparison's wrapper, with its clocks and derates
read_liberty $::env(VIEWS_LIBERTY)
read_verilog $compare_work.wrapper.v
link_design views_wrapper
set flat_sdc [read_text $compare_work.flat.sdc]
foreach line [split [string map [list "\\\n" " "] $flat_sdc] \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> name period]} {
    create_clock -name $name -period $period [get_ports $name]
  } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> name master]} {
    dict set masters $name $master
  } elseif {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> which value]} {
    set_timing_derate $which $value
  }
}
set_propagated_clock [all_clocks]
foreach {port kind clock} $cases {
  if {$kind eq "input"} {
    set_input_delay 0.0 -clock [capture_clock $clock] [get_ports $port]
  } else {
    set_output_delay 0.0 -clock [capture_clock $clock] [get_ports $port]
    set_load $compare_load [get_ports $port]
  }
}

set lines [split [string trim [read_text $sweep_file]] \n]
set plan [lindex $lines 0]
set reference {}
foreach line [lrange $lines 1 end] {
  if {[llength $line] != 6 || !([string is double -strict [lindex $line 5]] || [lindex $line 5] eq "none")} {
    error "views_model_error: unparsed line in $sweep_file: '$line'"
  }
  dict set reference [lrange $line 0 4] [lindex $line 5]
}
set rows [sweep $plan]
if {[llength $rows] != [llength $lines] - 1} {
  error "views_model_error: $sweep_file holds [expr {[llength $lines] - 1}] figures, the model [llength $rows]"
}

# the index points of each series, and the part that interpolation adds between them
set indices {}
foreach {axis port clock kind values points} $plan {
  dict for {key list} $points {
    dict set indices [list $port {*}$key] $list
  }
}
set series {}
foreach row $rows {
  lassign $row port axis value arc edge model
  set flat [dict get $reference [lrange $row 0 4]]
  if {$model eq "none" || $flat eq "none"} {
    if {$model ne $flat} {
      error "views_model_error: $port $arc $edge at $axis $value has a path on one side only"
    }
    continue
  }
  set key [list $port $arc $edge $axis]
  if {![dict exists $indices $key]} {
    error "views_model_error: the model has no $axis index for $port $arc $edge"
  }
  set tag [expr {$value in [dict get $indices $key] ? "index" : "between"}]
  dict lappend series $key [list $value $tag $flat $model [expr {$model - $flat}]]
}

set handle [open $out w]
puts $handle "views_model_error $mode [file tail $::env(VIEWS_LIBERTY)], model minus flat, the comparison's point marked *"
puts $handle [format "%-16s %-9s %-5s %-6s %9s  %-8s %9s %9s %8s %9s" port arc edge axis value point flat_ns model_ns diff_ps interp_ps]
set worst {}
set ranges {}
foreach {key points} $series {
  lassign $key port arc edge axis
  set kind [lindex $cases [expr {[lsearch -exact $cases $port] + 1}]]
  set compare [expr {$axis eq "load" ? $compare_load : 0.0}]
  set bounds [lsearch -all -inline -index 1 $points index]
  foreach point $points {
    lassign $point value tag flat model difference
    set residual -
    if {$tag eq "between"} {
      set lower {}
      set upper {}
      foreach bound $bounds {
        if {[lindex $bound 0] < $value} { set lower $bound }
        if {[lindex $bound 0] > $value && $upper eq ""} { set upper $bound }
      }
      if {$lower ne "" && $upper ne ""} {
        set share [expr {($value - [lindex $lower 0]) / ([lindex $upper 0] - [lindex $lower 0])}]
        set line [expr {[lindex $lower 4] + $share * ([lindex $upper 4] - [lindex $lower 4])}]
        set residual [format %.2f [expr {1000.0 * ($difference - $line)}]]
      }
    }
    set mark [expr {abs($value - $compare) < 1e-9 ? "*" : ""}]
    set groups [list "$axis $tag" [expr {1000.0 * $difference}]]
    if {$residual ne "-"} {
      lappend groups "$axis interpolation" $residual
    }
    if {$mark eq "*"} {
      lappend groups "$axis comparison" [expr {1000.0 * $difference}]
    }
    dict lappend ranges $kind [expr {1000.0 * $difference}]
    foreach {name figure} $groups {
      if {![dict exists $worst $name] || abs($figure) > abs([lindex [dict get $worst $name] 0])} {
        dict set worst $name [list $figure "$port $arc $edge at $value"]
      }
    }
    puts $handle [format "%-16s %-9s %-5s %-6s %9.6f  %-8s %9.5f %9.5f %8.2f %9s" $port $arc $edge $axis $value $tag$mark \
      $flat $model [expr {1000.0 * $difference}] $residual]
  }
}
puts $handle ""
foreach name [lsort [dict keys $worst]] {
  lassign [dict get $worst $name] figure where
  puts $handle [format "largest %-20s %8.2f ps  (%s)" $name $figure $where]
}
dict for {kind figures} $ranges {
  set figures [lsort -real $figures]
  puts $handle [format "%s arcs: model minus flat from %.2f to %.2f ps over %d points" $kind [lindex $figures 0] [lindex $figures end] [llength $figures]]
}
close $handle
puts "views_model_error: $mode written to $out"
foreach line [lrange [split [string trim [read_text $out]] \n] end-[expr {[dict size $worst] + [dict size $ranges] - 1}] end] {
  puts $line
}
