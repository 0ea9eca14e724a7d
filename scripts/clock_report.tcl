source $::env(FLOW_SCRIPTS)/load.tcl

set mode $::env(CLOCK_MODE)
set corner $::env(CORNER)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set duty_limit $::env(CLOCK_DUTY_LIMIT)
set out $::env(CLOCK_REPORT)

# misses that the pending list accepts, by item
set items {skew insertion duty_cycle}
set pending [dict create]
set pending_file $::env(CLOCK_PENDING)
if {[catch {open $pending_file r} channel]} {
  error "clock_report: pending list $pending_file unreadable: $channel"
}
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
    error "clock_report: $pending_file line $number has no reason: $line"
  }
  if {![string match clock_report.* $key]} {
    continue
  }
  set item [string range $key [string length clock_report.] end]
  if {$item ni $items} {
    error "clock_report: $pending_file line $number names no item of the clock report: $key"
  }
  dict set pending $item [string trim $reason]
}
close $channel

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

# worst figure of each item
foreach item $items {
  set worst($item) ""
}

proc judge {item figure limit} {
  if {$::worst($item) eq "" || $figure - $limit > [lindex $::worst($item) 0] - [lindex $::worst($item) 1]} {
    set ::worst($item) [list $figure $limit]
  }
  if {$figure > $limit} {
    return miss
  }
  return pass
}

proc arrival {pin {edge rise} {side max}} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_report: no clock arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

set lines {}
set details {}

proc spread {name pins} {
  if {[llength $pins] == 0} {
    error "clock_report: $name has no clock pins"
  }
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set value [arrival $pin]
    if {$value < $low} {
      set low $value
      set ::earliest_pin $pin
    }
    if {$value > $high} {
      set high $value
      set ::latest_pin $pin
    }
  }
  set skew [expr {$high - $low}]
  set status [judge skew $skew $::skew_limit]
  lappend ::lines [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f  %s" $name [llength $pins] $low $high $skew $::skew_limit $status]
  lappend ::details "$name earliest [get_full_name $::earliest_pin] latest [get_full_name $::latest_pin]"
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

# walk back from a register clock pin through the drivers: a gate's or
# flop's clock input is followed, elsewhere the input with the latest clock
# arrival, since held inputs carry none
proc stage_kind {name master} {
  foreach {pattern kind} {
    {u_clocks.u_*_tmux} "test multiplexer"
    {u_clocks.u_*_tmux_*} "test multiplexer"
    {u_clocks.u_fmt_*} "switch"
    {clock_*_lead} "lead"
    {clock_*_trunk*} "trunk stage"
    {clock_*_spine*} "spine stage"
    {clock_enable_delay_*} "enable delay"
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

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set key [get_full_name $net]
  if {![info exists ::drivers($key)]} {
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver [list pin $other]
      }
    }
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port eq ""} {
        error "clock_report: no driver of [get_full_name $pin]"
      }
      set driver [list port $port]
    }
    set ::drivers($key) $driver
  }
  return $::drivers($key)
}

proc clock_input {cell edge} {
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input lib_pin_name] eq "CLK"} {
      return $input
    }
  }
  set next ""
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
  if {$next eq ""} {
    error "clock_report: no clock input on [get_full_name $cell]"
  }
  return $next
}

# inverters, and the NAND and NOR gates of the clock entry with their other
# input held
proc inverts {master} {
  return [regexp {__(clk)?(inv|nand|nor)} $master]
}

proc other_edge {edge} {
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

# each row: kind, cell, master, rise and fall arrival at its output, and the
# transition there that the register's rising edge comes from
proc clock_stages {pin} {
  set rows {}
  set current $pin
  set edge rise
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $current] type driver
    if {$type eq "port"} {
      return [linsert $rows 0 [list port [get_full_name $driver] "" \
        [arrival $driver rise] [arrival $driver fall] $edge]]
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set rows [linsert $rows 0 [list [stage_kind $name $master] $name $master \
      [arrival $driver rise] [arrival $driver fall] $edge]]
    if {[inverts $master]} {
      set edge [other_edge $edge]
    }
    set current [clock_input $cell $edge]
  }
  error "clock_report: no clock port within 64 stages of [get_full_name $pin]"
}

# increments follow each transition back to the one that made it; stretch
# is how much the stage lengthens the high phase at the register
proc stage_steps {rows register} {
  set steps {}
  lappend rows [list register [get_full_name $register] "" [arrival $register rise] [arrival $register fall] rise]
  set previous ""
  foreach row $rows {
    lassign $row kind cell master rise fall edge
    set at(rise) $rise
    set at(fall) $fall
    if {$previous eq ""} {
      set step(rise) 0.0
      set step(fall) 0.0
    } else {
      lassign $previous before(rise) before(fall) before_edge
      foreach transition {rise fall} {
        set source [expr {$edge eq $before_edge ? $transition : [other_edge $transition]}]
        set step($transition) [expr {$at($transition) - $before($source)}]
      }
    }
    set stretch [expr {$step([other_edge $edge]) - $step($edge)}]
    lappend steps [list $kind $cell [string map {sky130_fd_sc_hd__ {}} $master] $rise $fall $step(rise) $step(fall) $stretch]
    set previous [list $rise $fall $edge]
  }
  return $steps
}

# the stage that lengthens or shortens the high phase most
proc largest_stretch {rows register} {
  set best ""
  set size -1
  foreach step [stage_steps $rows $register] {
    lassign $step kind cell master rise fall rise_step fall_step stretch
    if {abs($stretch) > $size} {
      set size [expr {abs($stretch)}]
      set best [list $cell $kind $stretch]
    }
  }
  return $best
}

# pad delay summed from the port to one register, each pad's own cell
# delay on the transition that clocks the register; pads above a pin are
# kept, since most registers share them
proc pad_sum {pin clock} {
  set chain {}
  set current $pin
  set edge rise
  set base {0.0 0}
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $current] type driver
    if {$type eq "port"} {
      break
    }
    set key "[get_full_name $driver] $edge"
    if {[info exists ::pad_sums($clock,$key)]} {
      set base $::pad_sums($clock,$key)
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set input_edge $edge
    if {[inverts $master]} {
      set input_edge [other_edge $edge]
    }
    set input [clock_input $cell $input_edge]
    set delay ""
    if {[string match clock_pad* [get_full_name $cell]]} {
      set delay [expr {[arrival $driver $edge] - [arrival $input $input_edge]}]
      dict set ::pads_of($clock) [get_full_name $cell] 1
    }
    lappend chain [list $key $delay]
    set current $input
    set edge $input_edge
  }
  if {$depth == 64} {
    error "clock_report: no clock port within 64 stages of [get_full_name $pin]"
  }
  lassign $base sum count
  foreach link [lreverse $chain] {
    lassign $link key delay
    if {$delay ne ""} {
      set sum [expr {$sum + $delay}]
      incr count
    }
    set ::pad_sums($clock,$key) [list $sum $count]
  }
  return [list $sum $count]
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

# each domain, its insertion from the clock's port, and its pads
set insertion {}
set pad_lines {}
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
  lassign [spread "domain $name" $pins] low high
  set ends($name) [list $earliest_pin $latest_pin]
  set status [judge insertion $high $insertion_limit]
  lappend insertion [format "%-34s %8.3f %8.3f %8.3f  %s" "insertion $name" $low $high $insertion_limit $status]
  foreach pin $enable_pins {
    lappend details [format "switch enable %s: its clock pin rises at %.3f ns, on the leg's falling edge, outside the skew" [get_full_name $pin] [arrival $pin]]
  }

  set pads_of($name) [dict create]
  set largest {-1.0 0}
  foreach pin $pins {
    set sum [pad_sum $pin $name]
    if {[lindex $sum 0] > [lindex $largest 0]} {
      set largest $sum
      set padded [get_full_name $pin]
    }
  }
  lappend pad_lines [format "%-10s %6d %8.3f %6d  %s" $name [dict size $pads_of($name)] {*}$largest $padded]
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
  spread "$title $from->$to" $objects
}

# memory ports: each port's clock pin behind its gate, for the record,
# and the setup slack of the gate's enable at the gate
set memory_pins [get_pins -quiet *u_macro/clk*]
if {[llength $memory_pins] == 0} {
  error "clock_report: no memory clock pins"
}
set memory_lines {}
foreach pin $memory_pins {
  set gate ""
  set cursor $pin
  while {$gate eq ""} {
    lassign [driver_of $cursor] kind driver
    if {$kind ne "pin"} {
      error "clock_report: [get_full_name $pin] has no clock gate"
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *sdlclkp* [get_property $cell ref_name]]} {
      set gate $cell
    } else {
      set cursor [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  set slack [get_property $enable slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack_text "untimed"
  } else {
    set slack_text [format "%8.3f" $slack]
  }
  lappend memory_lines [format "%-52s %8.3f %8.3f %8s  %s" [get_full_name $pin] \
    [arrival [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]] [arrival $pin] $slack_text [get_full_name $gate]]
}

# in shift every register shares scan_clk
if {$mode eq "shift"} {
  set all {}
  foreach clock $clocks {
    set all [concat $all $domain([get_name $clock])]
  }
  spread "shift, all registers" $all
}

# steady phases at the register clock pins of the functional clocks that
# need an even duty cycle; fmt_clk is the bc2x_clk leg in func10g and the
# bc_clk leg in func5g. The other clocks are recorded, not judged.
set duty_lines {}
set duty_details {}
foreach name {fmt_clk core_clk bc_clk bc2x_clk hclk scan_clk} {
  if {![info exists domain($name)]} {
    continue
  }
  set judged [expr {$name in {fmt_clk core_clk}}]
  # registers behind the switch are listed under its legs' clocks too, and
  # carry the arrivals of both; they count under fmt_clk alone
  set pins $domain($name)
  if {!$judged && [info exists domain(fmt_clk)]} {
    set pins {}
    foreach pin $domain($name) {
      if {$pin ni $domain(fmt_clk)} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set period [get_property [get_clocks $name] period]
  set half [expr {$period / 2.0}]
  set high_min 1e9
  set high_max -1e9
  set worst_high 1e9
  set worst_low 1e9
  foreach pin $pins {
    set rise [arrival $pin rise max]
    set fall [arrival $pin fall max]
    set high [expr {$fall - $rise}]
    if {$high < $high_min} {
      set high_min $high
      set shortest $pin
    }
    if {$high > $high_max} {
      set high_max $high
      set longest $pin
    }
    set worst_high [expr {min($worst_high, [arrival $pin fall min] - $rise)}]
    set worst_low [expr {min($worst_low, $period + [arrival $pin rise min] - $fall)}]
  }
  set off [expr {max(abs($high_max - $half), abs($high_min - $half))}]
  if {!$judged} {
    lappend duty_lines [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8s  %s" $name \
      [llength $pins] $period $high_min $high_max [expr {$period - $high_max}] [expr {$period - $high_min}] \
      $worst_high $worst_low $off - recorded]
    continue
  }
  set status [judge duty_cycle $off $duty_limit]
  lappend duty_lines [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $name \
    [llength $domain($name)] $period $high_min $high_max [expr {$period - $high_max}] [expr {$period - $high_min}] \
    $worst_high $worst_low $off $duty_limit $status]
  set register [expr {abs($high_max - $half) >= abs($high_min - $half) ? $longest : $shortest}]
  set farthest($name) $register
  lassign [largest_stretch [clock_stages $register] $register] cell kind stretch
  lappend duty_details [format "%s: farthest from half the period at %s, the largest share from the %s %s (%+.3f ns on the high phase)" \
    $name [get_full_name $register] $kind $cell $stretch]
}

# slew at the clock pins of the registers, for the record
set worst_slew 0.0
foreach clock $clocks {
  foreach pin $domain([get_name $clock]) {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
}

# pad cells by master
set pad_masters [dict create]
foreach inst [$block getInsts] {
  if {[string match clock_pad* [$inst getName]]} {
    dict incr pad_masters [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
  }
}

# items against the pending list
set failures 0
set listed 0
set verdicts {}
foreach item $items {
  if {$worst($item) eq ""} {
    lappend verdicts [format "%-8s %-12s %8s %8s  %s" - $item - - "not judged in $mode"]
    continue
  }
  lassign $worst($item) figure limit
  set line [format "%-12s %8.3f %8.3f" $item $figure $limit]
  if {$figure <= $limit} {
    lappend verdicts "PASS     $line"
    if {[dict exists $pending $item]} {
      lappend verdicts "    listed as pending, met in $mode at $corner"
    }
  } elseif {[dict exists $pending $item]} {
    incr listed
    lappend verdicts "PENDING  $line"
    lappend verdicts "    [dict get $pending $item]"
  } else {
    incr failures
    lappend verdicts "FAIL     $line"
  }
}

set file [open $out w]
puts $file "mode $mode corner $corner parasitics $parasitics"
puts $file "arrivals are late (setup) clock arrivals in ns, derates included"
puts $file ""
puts $file [format "%-8s %-12s %8s %8s" status item figure limit]
foreach line $verdicts {
  puts $file $line
}
if {$failures > 0} {
  puts $file "result FAIL $failures"
} else {
  puts $file "result pass, $listed pending"
}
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
if {[llength $duty_lines] > 0} {
  puts $file "steady phases at the register clock pins: high from the late rise to the late fall, low the rest of the period"
  puts $file "worst_hi and worst_lo end on the early arrival and start on the late one; off_ns is the largest departure of high or low from half the period"
  puts $file [format "%-10s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s" clock pins period high_min high_max low_min low_max \
    worst_hi worst_lo off_ns limit status]
  foreach line $duty_lines {
    puts $file $line
  }
  foreach line $duty_details {
    puts $file $line
  }
  puts $file ""
}
set count 0
dict for {master number} $pad_masters {
  incr count $number
}
puts $file "pad cells $count: [join [lmap {master number} $pad_masters {format "%s %d" $master $number}] {, }]"
puts $file "largest sum of pad cell delay from the port to a register"
puts $file [format "%-10s %6s %8s %6s  %s" clock pads pad_ns on_path register]
foreach line $pad_lines {
  puts $file $line
}
puts $file ""
puts $file "memory ports: late clock arrival at the gate and at the port, and the enable's setup slack at the gate (not judged)"
puts $file [format "%-52s %8s %8s %8s  %s" port gate_ns port_ns enable gate]
foreach line $memory_lines {
  puts $file $line
}
puts $file ""
puts $file [format "clock_pin_slew_max_ns %.3f" $worst_slew]
foreach line $details {
  puts $file $line
}
puts $file ""
puts $file "stage tables: rise and fall are the late arrivals of each stage output's rising and falling transitions,"
puts $file "those from the port's falling edge half a period on; each increment follows its transition back to the one"
puts $file "that made it, across an inverter the other one; stretch is what the stage adds to the register's high phase"
puts $file ""
foreach clock $clocks {
  set name [get_name $clock]
  set registers $ends($name)
  set titles {"earliest register" "latest register"}
  if {[info exists farthest($name)]} {
    lappend registers $farthest($name)
    lappend titles "register farthest from an even duty cycle"
  }
  foreach register $registers end $titles {
    puts $file "stages of $name to its $end [get_full_name $register]"
    puts $file [format "  %-17s %-48s %-32s %8s %8s %8s %8s %8s" stage cell master rise_ns fall_ns rise_inc fall_inc stretch]
    foreach step [stage_steps [clock_stages $register] $register] {
      puts $file [format "  %-17s %-48s %-32s %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$step]
    }
    puts $file ""
  }
}
close $file

if {$failures > 0} {
  puts "clock_report: $failures items failed in $mode at $corner, see $out"
  exit 1
}
