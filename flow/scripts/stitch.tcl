source $::env(FLOW_SCRIPTS)/load.tcl

set chains $::env(SCAN_CHAINS)

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock root of a flop: the cell or port where its tree starts, and the edge
proc clock_root {flop} {
  set inverted [regexp {__sdf\w*n_\d+$} [[$flop getMaster] getName]]
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list unclocked $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] > 0} {
        return [list [[lindex $ports 0] getName] $inverted]
      }
      return [list undriven $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_|__bufinv_|__clkinvlp_} $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } elseif {[regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {__s?dlclkp} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [list [plain_name $inst] $inverted]
    }
  }
  error "stitch: clock path of [plain_name $flop] is too deep"
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [regexp {__sdf} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chains} {
  error "stitch: [llength $flops] scan flops for $chains chains"
}

foreach flop $flops {
  lassign [clock_root $flop] root inverted
  if {$root in {unclocked undriven}} {
    error "stitch: [plain_name $flop] has no clock"
  }
  set domain $root
  if {$inverted} {
    append domain ":fall"
  }
  lappend members($domain) $flop
}
set domains [lsort [array names members]]
if {[llength $domains] > $chains} {
  error "stitch: [llength $domains] clock domains for $chains chains"
}

# chains shared out by flop count, at least one a domain
set total [llength $flops]
set given 0
foreach domain $domains {
  set count($domain) 1
  incr given
}
while {$given < $chains} {
  set best ""
  set best_load 0.0
  foreach domain $domains {
    set load [expr {[llength $members($domain)] / double($count($domain))}]
    if {$load > $best_load && $count($domain) < [llength $members($domain)]} {
      set best $domain
      set best_load $load
    }
  }
  if {$best eq ""} {
    break
  }
  incr count($best)
  incr given
}
if {$given != $chains} {
  error "stitch: only $given chains can be formed"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex [location $a] 0] - [lindex [location $b] 0]}]
}

proc is_first_stage {inst} {
  return [regexp {sync\.stage1\M} [plain_name $inst]]
}

# each domain is cut along the strip into slices, walked in a serpentine
set band [expr {[dbu 40.0]}]
set order {}
foreach domain $domains {
  set sorted [lsort -command by_x $members($domain)]
  set size [llength $sorted]
  for {set slice 0} {$slice < $count($domain)} {incr slice} {
    set first [expr {$slice * $size / $count($domain)}]
    set last [expr {($slice + 1) * $size / $count($domain) - 1}]
    set rows [dict create]
    foreach flop [lrange $sorted $first $last] {
      lassign [location $flop] x y
      dict lappend rows [expr {$y / $band}] $flop
    }
    set chain {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set cells [lsort -command by_x [dict get $rows $row]]
      if {!$forward} {
        set cells [lreverse $cells]
      }
      set chain [concat $chain $cells]
      set forward [expr {!$forward}]
    }
    # a chain never ends on a synchronizer first stage
    set tries 0
    while {[is_first_stage [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      if {[incr tries] > [llength $chain]} {
        error "stitch: chain in $domain holds only synchronizer first stages"
      }
    }
    lappend order [list $domain $chain]
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[plain_name $flop]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# drop what drove a scan output before, tie cells and buffers left without loads
proc release_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {__(conb|buf|clkbuf)_} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst findITerm A]
    set next NULL
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

set file [open $::env(STAGE_DIR)/scan_chains.rpt w]
set index 0
foreach entry [lsort -command {apply {{a b} {
    expr {[lindex [location [lindex $a 1 0]] 0] - [lindex [location [lindex $b 1 0]] 0]}}}} $order] {
  lassign $entry domain chain
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    error "stitch: port scan_out\[$index\] not found"
  }
  set old [$out_port getNet]
  $out_port disconnect
  if {$old ne "NULL"} {
    release_driver $old
  }
  # the chain leaves through a gate held off by scan_mode, so that the
  # functional modes see a constant scan output instead of an untimed path
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] "scan_out_gate_$index"]
  set pin_box [$out_port getBBox]
  $gate setLocation [$pin_box xMin] [$pin_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [port_net scan_mode]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated
  $out_port connect $gated
  puts $file "chain $index domain $domain length [llength $chain] first [plain_name [lindex $chain 0]] last [plain_name [lindex $chain end]]"
  incr index
}
close $file

save_stage
