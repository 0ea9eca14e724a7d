source $::env(FLOW_SCRIPTS)/load.tcl
# the trees are balanced in func5g, which runs fmt_clk on the switch's bc_clk
# leg as shift does; both legs reach the switch through output NANDs of the
# same load, so fmt_clk arrives at about the same time in func10g
load_timing func5g

set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(PADDED_MASTERS) -left 1 -right 1

set db [ord::get_db]
set target $::env(CTS_TARGET)
set spine_cell $::env(CTS_SPINE_CELL)
set tap_cell $::env(CTS_TAP_CELL)

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc region_of {inst} {
  return [region_at [lindex [center $inst] 0]]
}

proc region_at {x} {
  set region [expr {round(($x - $::west) / $::pitch)}]
  return [expr {max(0, min($::region_count - 1, $region))}]
}

# the bands between and beside the macro rows, which each get their own taps
proc band_of {inst} {
  return [band_at [lindex [center $inst] 1]]
}

proc band_at {y} {
  # a register in a channel between the memories of a row counts to the band
  # at the nearer edge of the row, since its tree would otherwise climb the
  # channel on one long wire
  if {$y < $::south_top} {
    if {$y > $::south_bottom && $::south_top - $y < $y - $::south_bottom} {
      return middle
    }
    return south
  } elseif {$y > $::north_bottom} {
    if {$y < $::north_top && $y - $::north_bottom < $::north_top - $y} {
      return middle
    }
    return north
  }
  return middle
}

# where a load stands: a memory's clock pin lies on its top or bottom edge,
# which may face another band than the macro's centre, so the point is taken
# just beyond that edge
proc load_point {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [center $inst]
  }
  set pin [$iterm getBBox]
  set macro [$inst getBBox]
  set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  if {$y - [microns [$macro yMin]] < [microns [$macro yMax]] - $y} {
    return [list $x [expr {[microns [$macro yMin]] - 10.0}]]
  }
  return [list $x [expr {[microns [$macro yMax]] + 10.0}]]
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: instance $name not found"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "cts: [plain_name $inst] drives no net"
}

# a new cell between a driver net and a new net, placed near x y. The net
# takes a name of its own, because parasitic readers take NAME:N for a pin of
# a cell called NAME and drop the wire.
proc add_cell {name master input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cts: cannot create $name"
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}

proc inverting {inst} {
  return [regexp {__(clk)?inv_} [[$inst getMaster] getName]]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# groups of fewer registers than a tree is worth join the nearest group of the
# same kind; a lone register on a tap of its own is reached by one long wire.
# With a crossing cost, a group of another band counts as that many regions
# farther, so that a register far from the rest of its band hangs on the
# nearest copy across a macro row instead of a tree spanning the block.
proc merge_small {groups_name {crossing -1}} {
  upvar 1 $groups_name groups
  set least $::env(CTS_MIN_TAP_SINKS)
  foreach key [lsort [array names groups]] {
    if {![info exists groups($key)] || [llength $groups($key)] >= $least} {
      continue
    }
    lassign [split $key ,] region band
    set best ""
    foreach other [array names groups] {
      lassign [split $other ,] other_region other_band
      if {$other eq $key || ($other_band ne $band && $crossing < 0)} {
        continue
      }
      set distance [expr {abs($other_region - $region) + ($other_band ne $band ? $crossing : 0)}]
      if {$best eq "" || $distance < $best_distance ||
          ($distance == $best_distance && [llength $groups($other)] > [llength $groups($best)])} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend groups($best) {*}$groups($key)
      unset groups($key)
    }
  }
}

# middle band between the macro rows, where the spines run
set south_top 0
set south_bottom 1e9
set north_bottom 1e9
set north_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {u_avg_ram} [$inst getName]]} {
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
    set south_bottom [expr {min($south_bottom, [microns [$box yMin]])}]
  } elseif {[regexp {u_ped_ram} [$inst getName]]} {
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    set north_top [expr {max($north_top, [microns [$box yMax]])}]
  }
}
set middle [expr {($south_top + $north_bottom) / 2.0}]
set spread $::env(CTS_SPINE_SPREAD)
array set spine_y [list core [expr {$middle + $spread}] bc $middle fmt [expr {$middle - $spread}]]

# the multiplexers of the switch's legs at the west end, each beside its
# clock pin: placement leaves an output NAND among its registers, hundreds of
# um east, and the switch's bc_clk leg then reached the switch 0.3 ns later
# than its bc2x_clk leg. The core_clk and hclk multiplexers stay where
# placement puts them, beside the trees they feed.
set entry_x [expr {[microns [[$block getCoreArea] xMin]] + 4}]
foreach {name port} {bc bc_clk bc2x bc2x_clk} {
  set pin_y [microns [[[$block findBTerm $port] getBBox] yMin]]
  set column 0
  foreach suffix {_func _scan "" _leg} {
    set inst [$block findInst u_clocks.u_${name}_tmux$suffix]
    if {$inst eq "NULL"} {
      continue
    }
    $inst setLocation [dbu [expr {$entry_x + 6 * ($column % 2)}]] [dbu [expr {$pin_y + 3 * ($column / 2)}]]
    $inst setPlacementStatus PLACED
    incr column
  }
}
set west [lindex [center [instance u_clocks.u_core_tmux]] 0]

# regions from the west end to half a region short of the east core edge; a
# spine stage stands at every few regions, since a stage drives a longer wire
# well but a tree spreads badly over a wide region
set core_right [microns [[$block getCoreArea] xMax]]
set per_stage $::env(CTS_REGIONS_PER_STAGE)
set region_count [expr {max(1, round(($core_right - $west) * $per_stage / $::env(CTS_SPINE_PITCH)))}]
set pitch [expr {($core_right - $west) / ($region_count - 0.5)}]
# the switch halfway between its legs
set switch_y [expr {([lindex [center [instance u_clocks.u_bc_tmux_leg]] 1] + [lindex [center [instance u_clocks.u_bc2x_tmux]] 1]) / 2}]
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "cts: [pin_name $iterm] has no driver"
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# the switch enables are the flops in front of the hold gates
set enable_bc [driver_of [[instance u_clocks.u_fmt_bc_hold] findITerm A]]
set enable_bc2x [driver_of [[instance u_clocks.u_fmt_bc2x_hold] findITerm B]]
set switch [list [instance u_clocks.u_fmt_bc_hold] [instance u_clocks.u_fmt_bc2x_hold] $enable_bc $enable_bc2x \
  [instance u_clocks.u_fmt_bc_nand] [instance u_clocks.u_fmt_bc2x_nand] [instance u_clocks.u_fmt_nand]]
# with the cells between the enables and their leg, which invert for the falling edge
foreach enable [list $enable_bc $enable_bc2x] {
  set iterm [$enable findITerm CLK]
  set driver [driver_of $iterm]
  while {[regexp {__(clk)?(inv|buf)_} [[$driver getMaster] getName]]} {
    lappend switch $driver
    set iterm [$driver findITerm A]
    set driver [driver_of $iterm]
  }
}
set offset 0
foreach inst $switch {
  $inst setLocation [dbu [expr {$west + 10 + $offset}]] [dbu [expr {$switch_y + 6}]]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + 6}]
}

# clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set roots(core) [output_net [instance u_clocks.u_core_tmux]]
set roots(bc) [output_net [instance u_clocks.u_bc_tmux]]
set roots(fmt) [output_net [instance u_clocks.u_fmt_nand]]
set roots(hclk) [output_net [instance u_clocks.u_hclk_tmux]]

# scan_clk reaches the scan legs of all four multiplexers through its port
# buffer, which the functional modes see as data and size for data; at this
# load a data buffer passes the edge sooner than a clock buffer of the same drive
set scan_driver [driver_of [[instance u_clocks.u_core_tmux_scan] findITerm A]]
if {[regexp {__(buf|clkbuf)_} [[$scan_driver getMaster] getName]]} {
  $scan_driver setDoNotTouch 0
  $scan_driver setPlacementStatus PLACED
  $scan_driver swapMaster [$db findMaster $::env(CTS_SCAN_CLOCK_BUFFER)]
  lassign [center [instance u_clocks.u_core_tmux]] x y
  $scan_driver setLocation [dbu [expr {$x - 8}]] [dbu $y]
  $scan_driver setDoNotTouch 1
}

# gates whose registers lie in several regions or bands get a copy in each,
# so that no gated tree crosses a macro row, whose channels it would detour
# through with its slew unseen by the tree builder
set gate_copies 0
foreach gate $gates {
  set gated [output_net $gate]
  array unset group
  foreach iterm [loads_of $gated] {
    lassign [load_point $iterm] load_x load_y
    lappend group([region_at $load_x],[band_at $load_y]) $iterm
  }
  merge_small group $::env(CTS_GATE_CROSSING)
  set keep ""
  foreach key [array names group] {
    if {$keep eq "" || [llength $group($key)] > [llength $group($keep)]} {
      set keep $key
    }
  }
  foreach key [lsort [array names group]] {
    set x 0.0
    set y 0.0
    foreach iterm $group($key) {
      lassign [load_point $iterm] sink_x sink_y
      set x [expr {$x + $sink_x / [llength $group($key)]}]
      set y [expr {$y + $sink_y / [llength $group($key)]}]
    }
    if {$key eq $keep} {
      $gate setLocation [dbu $x] [dbu $y]
      continue
    }
    lassign [split $key ,] region band
    set suffix [dict get {middle "" north n south s} $band]
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_r$region$suffix"]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_r$region$suffix"]
    [$copy findITerm GCLK] connect $net
    move_loads $group($key) $net
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [lsearch -exact $gates $inst] < 0} {
    lappend gates $inst
  }
}
global_connect

# registers that drive output ports
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    set register [port_register $bterm]
    if {$register ne ""} {
      lappend port_registers $register
    }
  }
}
set port_registers [lsort -unique $port_registers]

# trunks and spines: express trunks without taps carry each clock from its
# multiplexer or switch to the middle of the clock's regions, where a spine
# starts each way along every band that holds its registers. A band beyond a
# macro row gets a trunk and spines of its own, so that its trees start
# beside their registers instead of crossing the row. Near and
# far regions are reached through about the same length of wire, so the trees
# need little padding. Inverters carry the clock, since they are twice as
# fast as buffers at this load, and a tap on an inverted stretch is an
# inverter, so that every tap gives the true clock.
set tap_inverter $::env(CTS_TAP_INVERTER)
set trunk_pitch $::env(CTS_TRUNK_PITCH)
set stage_length [expr {$per_stage * $pitch}]
set core_box [$block getCoreArea]
set band_y(south) [expr {([microns [$core_box yMin]] + $south_bottom) / 2.0}]
set band_y(north) [expr {($north_top + [microns [$core_box yMax]]) / 2.0}]
array set band_offset {core 8 bc 0 fmt -8}
set tap_nets {}
set pad_points {}
set spine_nets {}
set fixed {}

proc region_x {region} {
  return [expr {max($::west + 30, $::west + $region * $::pitch)}]
}

# the band whose spine carries a group of registers or gates: the serializer's
# output registers, and every group without band spines, hang on the middle one
proc spine_band {kind} {
  if {$kind eq "port" || !$::env(CTS_BAND_SPINES)} {
    return middle
  }
  return $kind
}

proc add_stage {name input x y} {
  set stage [add_cell $name $::spine_cell $input $x $y]
  lappend ::fixed $stage
  set output [output_net $stage]
  lappend ::spine_nets [$output getName]
  return $stage
}

# the taps of one region and band, on the spine where it passes; the middle
# band's spine also carries the serializer's output registers
proc add_taps {clock region band trunk positive y} {
  upvar 1 registers registers region_gates region_gates
  set x [region_x $region]
  set node_cell [expr {$positive ? $::tap_cell : $::tap_inverter}]
  set groups [list $band -1]
  if {$band eq "middle"} {
    set groups {middle -3 port -9}
    if {!$::env(CTS_BAND_SPINES)} {
      set groups {south -6 middle -3 north 0 port -9}
    }
  }
  foreach {group offset} $groups {
    if {![info exists registers($region,$group)]} {
      continue
    }
    set tap [add_cell clock_${clock}_tap${region}_$group $node_cell $trunk [expr {$x + 12}] [expr {$y + 3 * $offset}]]
    move_loads $registers($region,$group) [output_net $tap]
    lappend ::tap_nets [[output_net $tap] getName]
    lappend ::pad_points [list $clock [$tap getName] [$tap findITerm A]]
    lappend ::fixed $tap
  }
  if {![info exists region_gates($region,$band)]} {
    return
  }
  set gate_cell [expr {$positive ? $::env(CTS_GATE_TAP_CELL) : $::env(CTS_GATE_TAP_INVERTER)}]
  set name clock_${clock}_gates$region[expr {$band eq "middle" ? "" : "_$band"}]
  set tap [add_cell $name $gate_cell $trunk [expr {$x + 12}] [expr {$y + 6}]]
  set gate_net [output_net $tap]
  # gates sit beside their tap, so that their own trees start at the spine
  set count 0
  foreach iterm $region_gates($region,$band) {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $gate_net
    set gate [$iterm getInst]
    $gate setLocation [dbu [expr {$x + 24 + 10 * ($count % 4)}]] [dbu [expr {$y + 10 + 3 * ($count / 4)}]]
    if {$::env(CTS_GATE_CELL) ne ""} {
      $gate swapMaster [$::db findMaster $::env(CTS_GATE_CELL)]
    }
    incr count
  }
  # the tap drives its gates itself, one stage fewer than a tree of its own
  lappend ::pad_points [list $clock [$tap getName] [$tap findITerm A]]
  lappend ::fixed $tap
}

foreach clock {core bc fmt} {
  set root $roots($clock)
  array unset registers
  array unset region_gates
  set gate_iterms {}
  foreach iterm [loads_of $root] {
    set inst [$iterm getInst]
    # the switch enables and legs stay on the multiplexer outputs
    if {[lsearch -exact $switch $inst] >= 0} {
      continue
    }
    if {[lsearch -exact $gates $inst] >= 0} {
      lappend gate_iterms $iterm
    } elseif {[lsearch -exact $::port_registers $inst] >= 0} {
      lappend registers([region_of $inst],port) $iterm
    } else {
      lappend registers([region_of $inst],[band_of $inst]) $iterm
    }
  }
  # copied gates hang on the original's clock
  foreach gate $gates {
    set clock_iterm [$gate findITerm CLK]
    if {[$clock_iterm getNet] eq "NULL"} {
      set original [$block findInst [regsub {_r\d+[ns]?$} [$gate getName] {}]]
      if {[[[$original findITerm CLK] getNet] getName] eq [$root getName]} {
        lappend gate_iterms $clock_iterm
      }
    }
  }
  # each gate stands among its registers by now, so its band is theirs
  foreach iterm $gate_iterms {
    set gate [$iterm getInst]
    set band [expr {$::env(CTS_BAND_SPINES) ? [band_of $gate] : "middle"}]
    lappend region_gates([region_of $gate],$band) $iterm
  }
  merge_small registers
  set regions {}
  set band_regions [dict create]
  foreach key [concat [array names registers] [array names region_gates]] {
    lassign [split $key ,] region kind
    lappend regions $region
    dict lappend band_regions [spine_band $kind] $region
  }
  set regions [lsort -integer -unique $regions]
  set first [lindex $regions 0]
  set last [lindex $regions end]

  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] root_x root_y
    }
  }

  # feed point halfway between the outermost regions, or at the root
  if {$::env(CTS_FEED) eq "middle"} {
    set feed_x [expr {([region_x $first] + [region_x $last]) / 2.0}]
  } else {
    set feed_x [expr {$root_x + 12}]
  }

  # express trunk, its first stage beside the root; an optional lead cell
  # keeps the root's load light
  set net $root
  set positive 1
  if {$::env(CTS_SPINE_LEAD_CELL) ne ""} {
    set lead [add_cell clock_${clock}_lead $::env(CTS_SPINE_LEAD_CELL) $net [expr {$root_x + 6}] $root_y]
    lappend fixed $lead
    set net [output_net $lead]
    lappend spine_nets [$net getName]
    set positive [expr {![inverting $lead]}]
  }
  set root_net $net
  set root_positive $positive

  # along each band, a spine each way from the feed point, a stage every few
  # regions, and each region's taps on the spine where it passes. Each band
  # has a trunk of its own from the root, first up or down, then east, so
  # that no band waits for a riser off another's trunk.
  foreach band [lsort [dict keys $band_regions]] {
    if {$band eq "middle"} {
      set y $spine_y($clock)
    } else {
      set y [expr {$band_y($band) + $band_offset($clock)}]
    }
    set suffix [expr {$band eq "middle" ? "" : "_$band"}]
    set rise [expr {abs($y - $root_y)}]
    set length [expr {$rise + $feed_x - $root_x - 12}]
    set count [expr {max(1, int(ceil($length / $trunk_pitch)))}]
    set net $root_net
    set positive $root_positive
    for {set index 0} {$index < $count} {incr index} {
      set along [expr {$index * $length / $count}]
      if {$index == 0} {
        set x [expr {$root_x + 12}]
        set stage_y $root_y
      } elseif {$along <= $rise} {
        set x [expr {$root_x + 12}]
        set stage_y [expr {$root_y + ($y > $root_y ? $along : -$along)}]
      } else {
        set x [expr {$root_x + 12 + $along - $rise}]
        set stage_y [expr {$y + 5.44}]
      }
      set stage [add_stage clock_${clock}_trunk$suffix$index $net $x $stage_y]
      set net [output_net $stage]
      set positive [expr {$positive != [inverting $stage]}]
    }
    set band_feed $net
    set band_positive $positive
    foreach side {east west} sign {1 -1} {
      set side_regions {}
      foreach region [lsort -integer -unique [dict get $band_regions $band]] {
        if {($sign > 0) == ([region_x $region] >= $feed_x)} {
          lappend side_regions $region
        }
      }
      if {[llength $side_regions] == 0} {
        continue
      }
      # every region from the feed point out, with or without taps
      if {$sign < 0} {
        set side_regions [lreverse $side_regions]
      }
      set walk {}
      for {set region [lindex $side_regions 0]} {$region != [lindex $side_regions end] + $sign} {incr region $sign} {
        lappend walk $region
      }
      set stage [add_stage clock_${clock}_spine_${band}_${side}0 $band_feed $feed_x $y]
      set trunk [output_net $stage]
      set positive [expr {!$band_positive}]
      set next 1
      foreach region $walk {
        while {abs([region_x $region] - $feed_x) > $next * $stage_length} {
          set stage [add_stage clock_${clock}_spine_${band}_${side}$next $trunk [expr {$feed_x + $sign * $next * $stage_length}] $y]
          set trunk [output_net $stage]
          set positive [expr {!$positive}]
          incr next
        }
        add_taps $clock $region $band $trunk $positive $y
      }
    }
  }
  set spine_nets [lsort -unique $spine_nets]
}

# hclk: one tree at the west end behind its own root buffer, which the pads
# join beside the multiplexer
set hclk_loads [loads_of $roots(hclk)]
lassign [center [instance u_clocks.u_hclk_tmux]] x y
set buffer [add_cell clock_hclk_root $tap_cell $roots(hclk) [expr {$x + 8}] $y]
move_loads $hclk_loads [output_net $buffer]
lappend tap_nets [[output_net $buffer] getName]
lappend pad_points [list hclk [$buffer getName] [$buffer findITerm A]]
lappend fixed $buffer

# the enables take their leg's falling edge behind delay cells, so that the
# bc_clk registers that feed them, clocked at the end of the tree, meet setup;
# their change still lands well inside the leg's low phase
foreach enable [list $enable_bc $enable_bc2x] name {bc bc2x} {
  set iterm [$enable findITerm CLK]
  lassign [center $enable] x y
  set index 0
  foreach cell $::env(CTS_ENABLE_DELAY_CELLS) {
    set suffix [expr {$index == 0 ? "" : "_$index"}]
    set delay [add_cell clock_enable_delay_$name$suffix $cell [$iterm getNet] $x [expr {$y + 3 + 3 * $index}]]
    $iterm disconnect
    $iterm connect [output_net $delay]
    lappend fixed $delay
    incr index
  }
}

set gated_nets {}
foreach gate $gates {
  lappend gated_nets [[output_net $gate] getName]
  lappend pad_points [list gate [$gate getName] [$gate findITerm CLK]]
}

global_connect
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# room on each side of the spines, since coupling is over a third of a
# spine's load; a wider wire would only add capacitance, because each spine
# stage's delay comes from its driver and load, not from the wire's resistance
create_ndr -name clock_spine -spacing *3
foreach net $spine_nets {
  assign_ndr -ndr clock_spine -net $net
}

# the tree builder works only below the taps and the gates
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets] \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -apply_ndr none {*}$::env(CTS_TOOL_ARGS)
set_propagated_clock [all_clocks]

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [loads_of $net] {
    set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max_rise])}]
  }
  return $worst
}

# a register tap takes over the root of its tree, one stage fewer: the tree
# builder's root buffer beside it goes, and the tap, sized up, drives the
# first level itself. Where the tap's slower input edge then leaves the net
# slow, the root comes back beside it, to be split below.
proc merge_root {net} {
  set loads [loads_of $net]
  if {[llength $loads] != 1} {
    return ""
  }
  set root_buffer [[lindex $loads 0] getInst]
  if {![regexp {__clkbuf_} [[$root_buffer getMaster] getName]]} {
    return ""
  }
  set tap [driver_of [lindex $loads 0]]
  set root_net [output_net $root_buffer]
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      set output $iterm
    }
  }
  odb::dbInst_destroy $root_buffer
  odb::dbNet_destroy $net
  $output connect $root_net
  # the larger tap is legalized once more, then held again
  $tap setPlacementStatus PLACED
  $tap swapMaster [$::db findMaster [expr {[inverting $tap] ? $::env(CTS_TAP_ROOT_INVERTER) : $::env(CTS_TAP_ROOT_CELL)}]]
  return $tap
}

proc restore_root {tap} {
  set root_net [output_net $tap]
  lassign [center $tap] x y
  $tap swapMaster [$::db findMaster [expr {[inverting $tap] ? $::env(CTS_TAP_INVERTER) : $::env(CTS_TAP_CELL)}]]
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      set output $iterm
    }
  }
  set net [odb::dbNet_create $::block "[$tap getName]_net"]
  $net setSigType CLOCK
  $output connect $net
  set root [odb::dbInst_create $::block [$::db findMaster $::env(CTS_ROOT_BUFFER)] "clkbuf_0_[$tap getName]_net"]
  $root setLocation [dbu [expr {$x + 4}]] [dbu $y]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $net
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $root_net
    }
  }
}

set merged {}
foreach net_name $tap_nets {
  set tap [merge_root [$block findNet $net_name]]
  if {$tap ne ""} {
    lappend merged $tap
  }
}
estimate_parasitics -placement
set restored 0
foreach tap $merged {
  if {[worst_slew [output_net $tap]] > $::env(CTS_SPLIT_SLEW)} {
    restore_root $tap
    incr restored
  }
}
puts "cts: [expr {[llength $merged] - $restored}] taps took over their root, $restored kept it"

# the root of each gated tree stands beside its gate, so that the gate sees a
# short wire and the root buffer drives the long ones
foreach net_name $gated_nets {
  set net [$block findNet $net_name]
  set loads [loads_of $net]
  if {[llength $loads] != 1} {
    continue
  }
  set root_buffer [[lindex $loads 0] getInst]
  if {![regexp {__clkbuf_} [[$root_buffer getMaster] getName]]} {
    continue
  }
  # a root that also clocks registers itself stays where the tree put it,
  # unless the gate's edge reaches it slowly
  set below_root [loads_of [output_net $root_buffer]]
  if {[llength [lsearch -all -inline -not -regexp [lmap iterm $below_root {[[$iterm getInst] getMaster] getName}] {__clkbuf_}]] > 0 &&
      [worst_slew $net] <= $::env(CTS_SPLIT_SLEW)} {
    continue
  }
  lassign [center [driver_of [lindex $loads 0]]] x y
  $root_buffer setLocation [dbu [expr {$x + 4}]] [dbu $y]
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# a tree net whose far loads see a slow edge on the estimates is split: a
# copy of its driver, beside it, takes the half of the loads along the
# longer side. Such nets came out 30% slower at sign-off's extraction, past
# the slew limit, and repairs leave clock nets alone.
proc split_net {driver net} {
  set loads [loads_of $net]
  set xs [lmap iterm $loads {lindex [center [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [center [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [center [$iterm getInst]] $axis]}]]
  set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
  lassign [center $driver] x y
  set copy [add_cell "[$driver getName]_split" [[$driver getMaster] getName] [[$driver findITerm A] getNet] [expr {$x + 6}] $y]
  move_loads [lmap entry $half {lindex $entry 0}] [output_net $copy]
  lappend ::fixed $copy
}
estimate_parasitics -placement
set split 0
set tree_drivers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend tree_drivers $inst
  }
}
foreach driver $tree_drivers {
  set net [output_net $driver]
  if {[llength [loads_of $net]] > 1 && [worst_slew $net] > $::env(CTS_SPLIT_SLEW)} {
    split_net $driver $net
    incr split
  }
}
puts "cts: $split tree nets split"
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# clock pins below a net, through the tree's buffers
proc pins_below {net} {
  set found {}
  set pending [loads_of $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending iterm]
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+)_} [[$inst getMaster] getName]]} {
      lappend pending {*}[loads_of [output_net $inst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc latest {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] arrival_max_rise])}]
  }
  return $worst
}

# registers below each pad point; a gate tap stands for the gates below it
foreach point $pad_points {
  lassign $point kind name iterm
  set inst [$iterm getInst]
  if {$kind eq "gate"} {
    set below($name) [pins_below [output_net $inst]]
  } elseif {[string match clock_*_gates* $name]} {
    set gates_below($name) {}
    foreach gate_iterm [pins_below [output_net $inst]] {
      lappend gates_below($name) [[$gate_iterm getInst] getName]
    }
  } else {
    set below($name) [pins_below [output_net $inst]]
  }
}

proc need {name} {
  if {[info exists ::gates_below($name)]} {
    set need 1e9
    foreach gate $::gates_below($name) {
      set need [expr {min($need, [need $gate])}]
    }
    return $need
  }
  if {![info exists ::late($name)]} {
    set ::late($name) [latest $::below($name)]
  }
  return [expr {$::target - $::late($name)}]
}

# pads: delay cells in front of each pad point until its registers reach the
# target at the slow corner; a gate tap takes what all of its gates need, and
# each gate then the rest. A pad that overshoots is taken out again.
set pad_cells $::env(CTS_PAD_CELLS)
set inverted_pad_cells $::env(CTS_INVERTED_PAD_CELLS)
set finest [lindex $pad_cells end]
set pad_count 0

proc add_pad {name iterm cell} {
  lassign [center [$iterm getInst]] x y
  set pad [add_cell "clock_pad$::pad_count" $cell [$iterm getNet] $x $y]
  incr ::pad_count
  $iterm disconnect
  $iterm connect [output_net $pad]
  lappend ::pads($name) $pad
}

proc remove_pad {name iterm} {
  set pad [lindex $::pads($name) end]
  set ::pads($name) [lrange $::pads($name) 0 end-1]
  set input [[$pad findITerm A] getNet]
  set output [output_net $pad]
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  $iterm connect $input
}

# latency of every point before padding, and the latest point with its own
proc latest_point {} {
  estimate_parasitics -placement
  array unset ::late
  set worst ""
  set worst_late 0.0
  foreach point $::pad_points {
    lassign $point kind name iterm
    if {[info exists ::gates_below($name)]} {
      continue
    }
    set ::unpadded($name) [expr {$::target - [need $name]}]
    if {$::unpadded($name) > $worst_late} {
      set worst_late $::unpadded($name)
      set worst $point
    }
  }
  return [list $worst $worst_late]
}

# while the latest point is a gate behind a buffering gate tap, the tap goes
# and its gates hang on the spine itself, one stage sooner
set bypassed 0
while {$::env(CTS_GATES_ON_SPINE)} {
  lassign [lindex [latest_point] 0] kind name iterm
  if {$kind ne "gate"} {
    break
  }
  set tap [driver_of $iterm]
  if {![string match clock_*_gates* [$tap getName]] || [inverting $tap]} {
    break
  }
  set spine [[$tap findITerm A] getNet]
  set gated [output_net $tap]
  foreach load [loads_of $gated] {
    $load disconnect
    $load connect $spine
  }
  set tap_name [$tap getName]
  set pad_points [lsearch -all -inline -not -index 1 -exact $pad_points $tap_name]
  set fixed [lsearch -all -inline -not -exact $fixed $tap]
  unset gates_below($tap_name)
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $gated
  incr bypassed
}
puts "cts: $bypassed gate taps taken out"

# where the spine and the trees cannot reach the target, the latest point
# sets it, so that the trees stay balanced
lassign [latest_point] point natural
set latest_point [lindex $point 1]
if {$natural > $target} {
  puts [format "cts: registers below %s are clocked at %.3f ns, past the target of %.3f ns" \
    [string map {\\ {}} $latest_point] $natural $target]
  set target $natural
}
array unset late

foreach stage {taps gates} {
  for {set round 0} {$round < $::env(CTS_PAD_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    array unset late
    set changed 0
    foreach point $pad_points {
      lassign $point kind name iterm
      if {($stage eq "gates") != ($kind eq "gate")} {
        continue
      }
      if {![info exists pads($name)]} {
        set pads($name) {}
      }
      set need [need $name]
      # each polarity has its own list, so that pads can take back a high
      # phase that the stages above lengthen
      set cells [expr {[inverting [$iterm getInst]] ? $inverted_pad_cells : $pad_cells}]
      # a cell that overshot is not tried again at the same point
      if {$need < -0.6 * $finest && [llength $pads($name)] > 0} {
        set largest($name) [expr {[lsearch -exact $cells [[[lindex $pads($name) end] getMaster] getName]] + 2}]
        remove_pad $name $iterm
        incr changed
        continue
      }
      if {![info exists largest($name)]} {
        set largest($name) 0
      }
      foreach {cell delay} [lrange $cells $largest($name) end] {
        if {$need > $delay - 0.5 * $finest} {
          add_pad $name $iterm $cell
          incr changed
          break
        }
      }
    }
    puts "cts: pads, $stage round $round, $changed changed"
    if {$changed == 0} {
      break
    }
  }
}
foreach name [array names pads] {
  foreach pad $pads($name) {
    set_dont_touch [get_cells [plain_name $pad]]
  }
}

global_connect
detailed_placement
estimate_parasitics -placement
array unset late
foreach inst $fixed {
  set_dont_touch [get_cells [plain_name $inst]]
}

# later repairs leave every clock net as it is
set pending [concat [lmap clock {core bc fmt hclk} {set roots($clock)}] \
  [list [output_net [instance u_clocks.u_bc2x_tmux]] [output_net [instance u_clocks.u_bc_tmux_leg]]]]
# and the nets inside the multiplexers and the switch, above the roots
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks\.(u_\w+_tmux_(func|scan|leg)|u_fmt_(bc|bc2x)_nand|u_scan_mode_inv)$} [plain_name $inst]]} {
    [output_net $inst] setDoNotTouch 1
  }
}
set clock_nets 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|sdlclkp)_} [[$inst getMaster] getName]] || [string match clock_pad* [$inst getName]]} {
      lappend pending [output_net $inst]
    }
  }
}

# tree as built
set file [open $::env(STAGE_DIR)/clock_tree.rpt w]
puts $file [format "target_ns %.3f" $::env(CTS_TARGET)]
puts $file [format "balanced_to_ns %.3f" $target]
puts $file "gate_copies $gate_copies"
puts $file "clock_nets $clock_nets"
set total 0
foreach name [array names pads] {
  incr total [llength $pads($name)]
}
puts $file "pad_cells $total"
foreach inst $fixed {
  lassign [center $inst] x y
  puts $file [format "cell %-24s %-28s %8.1f %8.1f" [plain_name $inst] [[$inst getMaster] getName] $x $y]
}
foreach point $pad_points {
  lassign $point kind name iterm
  if {[info exists gates_below($name)]} {
    puts $file [format "point %-60s gates %4d pads %2d need_ns %7.3f" [string map {\\ {}} $name] [llength $gates_below($name)] [llength $pads($name)] [need $name]]
  } else {
    puts $file [format "point %-60s sinks %4d pads %2d unpadded_ns %6.3f need_ns %7.3f" [string map {\\ {}} $name] [llength $below($name)] [llength $pads($name)] $unpadded($name) [need $name]]
  }
}
close $file

report_cts -out_file $::env(STAGE_DIR)/cts.rpt
save_stage
