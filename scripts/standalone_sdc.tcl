source $::env(FLOW_SCRIPTS)/load.tcl

set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_SDC)
set reference $::env(VIEWS_SDC_REFERENCE)
set constraints [file normalize $::env(SDC)]
set constraint_dir [file dirname $constraints]

if {[info exists ::env(CORNERS)]} {
  error "standalone_sdc: CORNERS is set, and the port delays are resolved at one corner"
}
if {![file exists $::env(VIEWS_SPEF)]} {
  error "standalone_sdc: parasitics $::env(VIEWS_SPEF) not found"
}
read_spef $::env(VIEWS_SPEF)

# commands written out, and those that only find objects or compute
set written_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_propagated_clock set_case_analysis set_disable_timing set_sense
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  group_path set_timing_derate set_driving_cell set_input_transition set_load set_max_transition
  set_max_capacitance set_max_fanout set_ideal_network
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
  all_registers current_design at_mean_arrival mean_clock_arrival
}
set interpreter [interp create]
set tcl_commands [interp eval $interpreter {info commands}]
interp delete $interpreter

set recorded {}
set executed {}
set source_lines {}

# the traced command's frame, below this procedure, the trace's own and its eval
proc caller_frame {} {
  return [info frame [expr {[info frame] - 3}]]
}

# a command counts where a constraint file gives it, not where a procedure
# or another command does
proc in_constraints {frame command} {
  if {[dict get $frame type] ne "source" || ![string match $::constraint_dir/* [dict get $frame file]]} {
    return 0
  }
  set written [lindex [regexp -inline {^\s*(\S+)} [dict get $frame cmd]] 1]
  return [expr {[string trimleft $written :] eq [string trimleft [lindex $command 0] :]}]
}

# the line of a command, found again by its text: after a continued line the
# interpreter can count the lines of a braced body one short
proc source_line {frame} {
  set file [dict get $frame file]
  if {![dict exists $::source_lines $file]} {
    set handle [open $file]
    dict set ::source_lines $file [split [read $handle] \n]
    close $handle
  }
  set lines [dict get $::source_lines $file]
  set command [plain [dict get $frame cmd]]
  set line [dict get $frame line]
  foreach within {0 1} {
    foreach offset {0 1 -1 2 -2 3 -3} {
      set index [expr {$line + $offset - 1}]
      set text [plain [string trimright [lindex $lines $index] "\\"]]
      if {$text eq ""} {
        continue
      }
      if {!$within && [string first $text $command] == 0} {
        return [expr {$line + $offset}]
      }
      # a command within another may go on over the next lines
      set following [plain [join [lmap part [lrange $lines $index $index+9] {string trimright $part "\\"}] " "]]
      set at [string first $command $following]
      if {$within && $at >= 0 && $at < [string length $text]} {
        return [expr {$line + $offset}]
      }
    }
  }
  error "standalone_sdc: '$command' not found near line $line of $file"
}

proc plain {text} {
  return [string trim [regsub -all {\s+} [string map [list "\\\n" " "] $text] " "]]
}

proc record {command operation} {
  set frame [caller_frame]
  if {![in_constraints $frame $command]} {
    return
  }
  lappend ::recorded [list [dict get $frame file] [source_line $frame] $command [dict get $frame cmd]]
}

proc step {command operation} {
  set frame [caller_frame]
  if {![in_constraints $frame $command]} {
    return
  }
  set name [lindex $command 0]
  set line [source_line $frame]
  dict set ::executed [dict get $frame file] $line 1
  if {$name ni $::written_commands && $name ni $::query_commands && $name ni $::tcl_commands} {
    error "standalone_sdc: [dict get $frame file] line $line gives $name, which this script does not write out"
  }
}

foreach command $written_commands {
  if {[info commands $command] ne ""} {
    trace add execution $command enter record
  }
}
trace add execution source enterstep step

# sourced rather than read, so that each command keeps its file and line
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $constraints
trace remove execution source enterstep step

if {[llength $recorded] == 0} {
  error "standalone_sdc: no constraint was recorded from $constraints"
}

# objects by name

proc object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

proc is_object_list {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return 0
  }
  foreach item $word {
    if {[object_type $item] eq ""} {
      return 0
    }
  }
  return 1
}

proc same_set {first second} {
  return [expr {[lsort -unique $first] eq [lsort -unique $second]}]
}

# whole buses go back to one pattern
proc port_patterns {ports} {
  set names [lmap port $ports {get_full_name $port}]
  set buses {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    }
  }
  set patterns {}
  set done {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      if {[dict exists $done $bus]} {
        continue
      }
      set width [llength [get_ports -quiet "$bus\[*\]"]]
      if {[llength [dict get $buses $bus]] == $width} {
        lappend patterns "$bus\[*\]"
        dict set done $bus 1
        continue
      }
    }
    lappend patterns $name
  }
  return $patterns
}

proc render_objects {objects written} {
  set groups {}
  foreach object $objects {
    dict lappend groups [object_type $object] $object
  }
  set parts {}
  dict for {type members} $groups {
    switch $type {
      Port {
        if {[string match {*all_inputs*} $written] && [same_set $members [all_inputs]]} {
          lappend parts {[all_inputs]}
        } elseif {[string match {*all_outputs*} $written] && [same_set $members [all_outputs]]} {
          lappend parts {[all_outputs]}
        } else {
          lappend parts "\[get_ports {[join [port_patterns $members]]}\]"
        }
      }
      Clock {
        if {[string match {*all_clocks*} $written] && [same_set $members [all_clocks]]} {
          lappend parts {[all_clocks]}
        } else {
          lappend parts "\[get_clocks {[join [lmap clock $members {get_name $clock}]]}\]"
        }
      }
      Pin {
        lappend parts "\[get_pins {[join [lmap pin $members {get_full_name $pin}]]}\]"
      }
      Instance {
        lappend parts "\[get_cells {[join [lmap cell $members {get_full_name $cell}]]}\]"
      }
      Net {
        lappend parts "\[get_nets {[join [lmap net $members {get_full_name $net}]]}\]"
      }
      LibertyCell {
        lappend parts "\[get_lib_cells {[join [lmap cell $members {string cat */ [get_name $cell]}]]}\]"
      }
      default {
        error "standalone_sdc: no way to name an object of type $type"
      }
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts]\]"
}

proc render {words written} {
  set text {}
  set design [current_design]
  set command [lindex $words 0]
  foreach word $words {
    if {[is_object_list $word]} {
      lappend text [render_objects $word $written]
    } elseif {$word eq $design && $command in {set_max_transition set_max_capacitance set_max_fanout}} {
      lappend text {[current_design]}
    } elseif {[string is double -strict $word]} {
      lappend text $word
    } else {
      lappend text [list $word]
    }
  }
  return [join $text]
}

# port delays against a register's clock pin become plain numbers: inputs
# count from its late arrival for setup and its early one for hold, outputs
# the other way round, as the timer takes them. A generated clock's edge at
# the ports already carries the latency to its source pin, so that part is
# taken off.

proc option_value {words option} {
  set index [lsearch -exact $words $option]
  if {$index < 0} {
    return ""
  }
  return [lindex $words $index+1]
}

proc without_option {words option with_value} {
  set index [lsearch -exact $words $option]
  if {$index < 0} {
    return $words
  }
  return [lreplace $words $index [expr {$index + $with_value}]]
}

proc clock_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "standalone_sdc: no clock arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

proc source_latency {clock side} {
  if {![get_property $clock is_generated]} {
    return 0.0
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "standalone_sdc: generated clock [get_name $clock] has [llength $sources] source pins, expected one"
  }
  return [clock_arrival [lindex $sources 0] $side]
}

proc resolve_delay {words} {
  set pin [option_value $words -reference_pin]
  if {$pin eq ""} {
    return [list [list $words ""]]
  }
  set command [lindex $words 0]
  set clock [option_value $words -clock]
  set delay [lindex $words end-1]
  if {![string is double -strict $delay]} {
    error "standalone_sdc: $command gives its delay as '$delay', expected a number before the ports"
  }
  set words [without_option $words -reference_pin 1]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $words} {
      lappend sides $side
    }
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  set results {}
  set clock [get_clocks $clock]
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set edge $side
    } else {
      set edge [expr {$side eq "max" ? "min" : "max"}]
    }
    set arrival [clock_arrival $pin $edge]
    set latency [source_latency $clock $edge]
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $arrival - $latency}]
    } else {
      set value [expr {$delay - $arrival + $latency}]
    }
    set resolved [without_option [without_option $words -max 0] -min 0]
    set resolved [linsert [lreplace $resolved end-1 end-1 [format %.4f $value]] end-1 -$side]
    set note [format "%s ns %s the %s %s arrival at %s (%.4f ns)" $delay \
      [expr {$command eq "set_input_delay" ? "after" : "before"}] [expr {$edge eq "max" ? "late" : "early"}] \
      [get_name $clock] [get_full_name $pin] $arrival]
    if {$latency != 0.0} {
      append note [format ", counted from the clock's source pin at %.4f ns" $latency]
    }
    lappend results [list $resolved $note]
  }
  return $results
}

# comments of the constraint files, each kept with the command it explains

proc file_lines {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

# {start end anchor anchor_end} of each comment block, lines counted from 1
proc comment_blocks {lines} {
  set blocks {}
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    if {![regexp {^\s*#} [lindex $lines $index]]} {
      continue
    }
    set start $index
    while {$index + 1 < $count && [regexp {^\s*#} [lindex $lines $index+1]]} {
      incr index
    }
    set anchor [expr {$index + 1}]
    if {$anchor >= $count || [string trim [lindex $lines $anchor]] eq ""} {
      continue
    }
    set text [lindex $lines $anchor]
    set anchor_end $anchor
    while {![info complete $text] && $anchor_end + 1 < $count} {
      incr anchor_end
      append text \n [lindex $lines $anchor_end]
    }
    lappend blocks [list [expr {$start + 1}] [expr {$index + 1}] [expr {$anchor + 1}] [expr {$anchor_end + 1}]]
  }
  return $blocks
}

# index of the first recorded command of file within lines first to last
proc first_recorded {file first last} {
  set index 0
  foreach entry $::recorded {
    lassign $entry entry_file line
    if {$entry_file eq $file && $line >= $first && $line <= $last} {
      return $index
    }
    incr index
  }
  return -1
}

set attached {}
foreach file [lsort -unique [lmap entry $recorded {lindex $entry 0}]] {
  set lines [file_lines $file]
  set blocks [comment_blocks $lines]
  foreach block $blocks {
    lassign $block start end anchor anchor_end
    if {![dict exists $executed $file $anchor]} {
      continue
    }
    set target [first_recorded $file $anchor $anchor_end]
    regexp {^\s*(\S+)} [lindex $lines $anchor-1] -> keyword
    if {$target < 0 && $keyword eq "set"} {
      set target [first_recorded $file $anchor_end inf]
    } elseif {$target < 0 && $keyword in {if foreach}} {
      # a branch that only sets variables explains the next command, unless
      # another comment comes first
      set inside 0
      for {set line [expr {$anchor + 1}]} {$line <= $anchor_end} {incr line} {
        if {[dict exists $executed $file $line]} {
          set inside 1
        }
      }
      if {$inside} {
        set target [first_recorded $file $anchor_end inf]
      }
      if {$target >= 0} {
        set target_line [lindex $recorded $target 1]
        foreach other $blocks {
          if {[lindex $other 0] > $anchor_end && [lindex $other 0] < $target_line} {
            set target -1
          }
        }
      }
    }
    if {$target >= 0} {
      dict lappend attached $target [lrange $lines $start-1 $end-1]
    }
  }
}

# the file

set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set handle [open $out.new w]
puts $handle "# generated by scripts/standalone_sdc.tcl from constraints/[file tail $constraints] in mode $mode,"
puts $handle "# on the final layout at the $corner_name corner. The port delays are resolved against the clock"
puts $handle "# arrivals of that layout and corner, and hold for no other."
set index 0
foreach entry $recorded {
  lassign $entry file line words written
  set command [lindex $words 0]
  if {[dict exists $attached $index]} {
    puts $handle ""
    foreach block [dict get $attached $index] {
      puts $handle [join [lmap text $block {string trimleft $text}] \n]
    }
  }
  if {$command in {set_input_delay set_output_delay}} {
    foreach pair [resolve_delay $words] {
      lassign $pair resolved note
      if {$note ne ""} {
        puts $handle "# $note"
      }
      puts $handle [render $resolved $written]
    }
  } else {
    puts $handle [render $words $written]
  }
  incr index
}
close $handle

# the figures that the written file must give back
source $::env(FLOW_SCRIPTS)/slack_figures.tcl
set handle [open $reference.rpt w]
puts $handle [slack_figures]
close $handle
write_sdc -no_timestamp $reference.sdc

file rename -force $out.new $out
puts "standalone_sdc: [llength $recorded] constraints of mode $mode written to $out"
