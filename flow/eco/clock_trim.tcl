# pads that the clock stage set on placement estimates, trimmed on the
# extracted wires. Every point whose latest register lies past the limit
# takes the smallest step that covers the excess without falling more than
# the allowance below the limit, or twice that where nothing finer is open:
# a pad swapped for a shorter one, or taken out. Where no step fits, the
# largest that falls short is taken and the point is looked at again. A gate
# is trimmed before its gate tap, and a gate tap only where a gate over the
# limit has no pad of its own, since its pads move every gate below. A pad
# that a spine feeds stays, since a change there reroutes the whole spine.
set limit $::env(CLOCK_TRIM_LIMIT)
set allowance $::env(CLOCK_TRIM_ALLOWANCE)
# the pad cells of each polarity; a pad is only swapped within its own list
set pad_lists [list $::env(CTS_PAD_CELLS) $::env(CTS_INVERTED_PAD_CELLS)]

proc pad_output {pad} {
  foreach iterm [$pad getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock trim: [$pad getName] has no output"
}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "clock trim: [$net getName] drives [llength $loads] pins, a pad drives one"
  }
  return [lindex $loads 0]
}

proc sta_pin {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# register clock pins below a net, through buffers, inverters and gates
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL" && ![string match *sdlclkp* $master]} {
        lappend pins [sta_pin $iterm]
        continue
      }
      if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend pins [sta_pin $iterm]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc latest_below {inst} {
  set latest -1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach pin [registers_below [$iterm getNet]] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
  }
  return $latest
}

# chains of pads, each ending at the pin of its point
set chains [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_pad* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match clock_pad* [$driver getName]]} {
    continue
  }
  set chain {}
  set pad $inst
  while {1} {
    lappend chain $pad
    set load [single_load [pad_output $pad]]
    if {![string match clock_pad* [[$load getInst] getName]]} {
      break
    }
    set pad [$load getInst]
  }
  dict set chains [[$load getInst] getName] $chain
}
puts "clock trim: [dict size $chains] padded points"

proc pad_delay {pad} {
  set input [sta_pin [$pad findITerm A]]
  set output [sta_pin [$pad findITerm X]]
  return [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
}

proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [pad_output $pad]
  set load [single_load $output]
  set point [$load getInst]
  set kept [$point isDoNotTouch]
  $point setDoNotTouch 0
  $pad setDoNotTouch 0
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  $point setDoNotTouch $kept
}

proc swap_pad {pad cell} {
  $pad setDoNotTouch 0
  $pad swapMaster [[ord::get_db] findMaster $cell]
  $pad setDoNotTouch 1
}

# the steps open at one pad: each shorter pad cell, then removal, with the
# delay that each takes off, scaled from the cells' nominal delays by the
# pad's own delay in place
proc steps_of {pad} {
  set measured [pad_delay $pad]
  set master [[$pad getMaster] getName]
  foreach cells $::pad_lists {
    if {[dict exists $cells $master]} {
      set pad_cells $cells
    }
  }
  set nominal [dict get $pad_cells $master]
  set steps {}
  dict for {cell delay} $pad_cells {
    if {$delay < $nominal} {
      lappend steps [list $pad $cell [expr {$measured * ($nominal - $delay) / $nominal}]]
    }
  }
  lappend steps [list $pad remove $measured]
  return $steps
}

proc trim {point excess} {
  set pads [dict get $::chains $point]
  while {$excess > 0 && [llength $pads] > 0} {
    set steps {}
    foreach pad $pads {
      lappend steps {*}[steps_of $pad]
    }
    set steps [lsort -real -index 2 $steps]
    set pick ""
    foreach step $steps {
      if {[lindex $step 2] >= $excess && [lindex $step 2] <= $excess + $::allowance} {
        set pick $step
        break
      }
    }
    # else the smallest that covers it within twice the allowance, since the
    # pad cells come in coarse steps, else the largest that falls short
    if {$pick eq ""} {
      foreach step $steps {
        if {[lindex $step 2] >= $excess && [lindex $step 2] <= $excess + 2 * $::allowance} {
          set pick $step
          break
        }
      }
    }
    if {$pick eq ""} {
      foreach step $steps {
        if {[lindex $step 2] < $excess} {
          set pick $step
        }
      }
    }
    if {$pick eq ""} {
      lappend ::untrimmed [list $point $excess]
      return
    }
    lassign $pick pad cell taken
    lappend ::trimmed [list [$pad getName] $point $cell $taken]
    set pads [lsearch -all -inline -not -exact $pads $pad]
    set excess [expr {$excess - $taken}]
  }
}

set trimmed {}
set untrimmed {}
set gate_taps_needed {}
# a pad fed by a spine stays, since a change at it reroutes the whole spine
# net, whose detour then costs more than the pad
proc on_spine {pad} {
  foreach iterm [[[$pad findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^clock_[a-z0-9]+_(spine|lead|trunk)} [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
dict for {point chain} $chains {
  dict set chains $point [lmap pad $chain {
    if {[on_spine $pad]} {
      continue
    }
    set pad
  }]
}

dict for {point chain} $chains {
  set inst [$block findInst $point]
  if {[string match clock_*_gates* $point]} {
    continue
  }
  set excess [expr {[latest_below $inst] - $limit}]
  if {$excess > 0} {
    trim $point $excess
  }
}

# gates over the limit without pads of their own fall to their gate tap
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]] || [dict exists $chains [$inst getName]]} {
    continue
  }
  set excess [expr {[latest_below $inst] - $limit}]
  if {$excess <= 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [[$iterm getInst] getName]
      if {[dict exists $chains $tap] && (![dict exists $gate_taps_needed $tap] || [dict get $gate_taps_needed $tap] < $excess)} {
        dict set gate_taps_needed $tap $excess
      }
    }
  }
}
dict for {tap excess} $gate_taps_needed {
  trim $tap $excess
}

foreach entry $trimmed {
  lassign $entry name point cell taken
  puts [format "clock trim: %s %s, %.3f ns off %s" $name $cell $taken $point]
  set pad [$block findInst $name]
  if {$cell eq "remove"} {
    remove_pad $pad
  } else {
    swap_pad $pad $cell
  }
}
foreach entry $untrimmed {
  lassign $entry point excess
  puts [format "clock trim: %s stays %.3f ns over the limit, no pad left to trim" $point $excess]
}
puts "clock trim: [llength $trimmed] pads changed, limit $limit ns"
