read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set out $::env(CHECK_OUT)
set chains $::env(SCAN_CHAINS)

# netlist without physical-only cells
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {__(tapvpwrvgnd|decap|fill|diode|fakediode)_} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$::env(DESIGN).v

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]
}

# buffers and inverters that repair may put on a chain net
proc stage_inversion {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clk)?inv_|__clkinvlp_|__bufinv_} $master]} {
    return 1
  }
  if {[regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf4s\d+_|__dlygate4sd\d_|__dlymetal6s\d+s_} $master]} {
    return 0
  }
  return -1
}

# true where a net carries the named input port, through buffers and
# inverter pairs
proc carries_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [stage_inversion $driver] < 0} {
      return 0
    }
    incr inversions [stage_inversion $driver]
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# an and gate whose other input is scan_mode passes the chain in shift mode
proc scan_mode_gate {inst pin} {
  if {![regexp {__and2_\d+$} [[$inst getMaster] getName]]} {
    return 0
  }
  set other [expr {$pin eq "A" ? "B" : "A"}]
  set iterm [$inst findITerm $other]
  return [expr {$iterm ne "NULL" && [carries_port [$iterm getNet] scan_mode]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan inputs and scan outputs reached from a net, with the inversions on the way
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set visits 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if {[incr visits] > 10000} {
      error "trace: buffer tree below [$net getName] does not end"
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SCD"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      set stage [stage_inversion $inst]
      if {$stage < 0 && [scan_mode_gate $inst $pin]} {
        set stage 0
      }
      if {$stage < 0} {
        continue
      }
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending [list $next [expr {$inversions + $stage}]]
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]]} {
    lappend plain_flops [plain_name $inst]
  }
}

set summary [open $out/scan_chains.txt w]
set members [open $out/scan_members.txt w]
set chained 0
set longest 0
for {set index 0} {$index < $chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "trace: scan_in\[$index\] is missing or open"
  }
  set net [$port getNet]
  set inversions 0
  set length 0
  set end ""
  while {$end eq ""} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set where [expr {$length == 0 ? "scan_in\[$index\]" : [plain_name $flop]}]
      error "trace: chain $index has [llength $loads] scan loads after $where"
    }
    lassign [lindex $loads 0] kind object hop
    incr inversions $hop
    if {$kind eq "port"} {
      set end $object
      break
    }
    set flop $object
    if {[info exists seen($flop)]} {
      error "trace: chain $index passes [plain_name $flop] twice"
    }
    set seen($flop) $index
    incr length
    puts $members "$index $length [plain_name $flop]"
    set q [$flop findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      error "trace: chain $index ends at the open output of [plain_name $flop]"
    }
    set net [$q getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    error "trace: chain $index leaves at $end"
  }
  puts $summary "$index $length [expr {$inversions % 2}]"
  incr chained $length
  set longest [expr {max($longest, $length)}]
  puts "chain $index length $length inversions $inversions"
}
close $summary
close $members

if {$chained != $scan_flops} {
  error "trace: [expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
puts "scan flops $scan_flops chained $chained longest $longest"
puts "flops outside the chains [llength $plain_flops]: [join $plain_flops {, }]"
