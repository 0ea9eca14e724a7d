source $::env(FLOW_SCRIPTS)/load.tcl

set mode $::env(VIEWS_MODE)
set liberty $::env(VIEWS_LIBERTY)
set out $::env(VIEWS_LIBERTY_CHECK)
set failures {}

if {![file exists $liberty]} {
  error "views_liberty_check: $liberty not found"
}
if {![info exists ::env(HANDOFF_VIEWS)]} {
  error "views_liberty_check: HANDOFF_VIEWS is not set, so the flat side would drive its inputs"
}

# the model's cells, pins, directions and arcs, read from its text
set cells {}
set pins {}
set arcs {}
set pg_pins {}
set pin ""
set depth 0
set handle [open $liberty]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    lappend cells $name
  } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    lappend pg_pins $name
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set pin_depth $depth
    dict set pins $pin ""
    dict set arcs $pin {}
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    dict set pins $pin $direction
  } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict lappend arcs $pin $type
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$pin ne "" && $depth <= $pin_depth} {
    set pin ""
  }
}
close $handle

if {$cells ne [list $::env(DESIGN)]} {
  lappend failures "cells '$cells', expected one, $::env(DESIGN)"
}
foreach supply [list $::env(POWER_NET) $::env(GROUND_NET)] {
  if {$supply ni $pg_pins} {
    lappend failures "no supply pin $supply"
  }
}

# every port of the layout, with its direction
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  dict set ports $name 1
  if {![dict exists $pins $name]} {
    lappend failures "port $name has no pin in the model"
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  if {[dict get $pins $name] ne $direction} {
    lappend failures "pin $name is [dict get $pins $name] in the model and $direction in the layout"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    lappend failures "pin $name of the model is no port of the layout"
  }
}

# every port that flat timing constrains has its arcs
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC)

proc has_arc {name patterns} {
  foreach type [dict get $::arcs $name] {
    foreach pattern $patterns {
      if {[string match $pattern $type]} {
        return 1
      }
    }
  }
  return 0
}

proc worst_path {option port delay} {
  return [lindex [find_timing_paths $option $port -path_delay $delay -group_path_count 1] 0]
}

set checked 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $pins $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    foreach {delay wanted} {max {setup_* recovery_*} min {hold_* removal_*}} {
      set path [worst_path -from $port $delay]
      if {$path eq ""} {
        continue
      }
      incr checked
      if {[get_property [get_property $path endpoint] is_port]} {
        continue
      }
      if {![has_arc $name $wanted]} {
        lappend failures "input $name has a $delay path in the layout and no $wanted arc in the model"
      }
    }
  } else {
    foreach delay {max min} {
      set path [worst_path -to $port $delay]
      if {$path eq ""} {
        continue
      }
      incr checked
      if {[get_property [get_property $path startpoint] is_port]} {
        set wanted {combinational*}
      } else {
        set wanted {rising_edge falling_edge}
      }
      if {![has_arc $name $wanted]} {
        lappend failures "output $name has a $delay path in the layout and no $wanted arc in the model"
      }
    }
  }
}
if {$checked == 0} {
  lappend failures "no port of the layout has a timed path in mode $mode"
}

set handle [open $out w]
puts $handle "[file tail $liberty]: [dict size $pins] pins, $checked port paths of the layout checked for their arcs"
if {[llength $failures] == 0} {
  puts $handle "pass"
} else {
  puts $handle [join [lmap failure $failures {string cat "fail: " $failure}] \n]
}
close $handle

if {[llength $failures] > 0} {
  puts [join [lrange $failures 0 19] \n]
  error "views_liberty_check: [file tail $liberty] fails [llength $failures] checks"
}
puts "views_liberty_check: [file tail $liberty] passes, $checked port paths"
