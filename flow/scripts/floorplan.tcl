source $::env(FLOW_SCRIPTS)/load.tcl

set lanes $::env(LANES)
set halo $::env(MACRO_HALO)
set margin $::env(CORE_MARGIN)
set site_width 0.46
set row_height 2.72

# standard cells and macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_lane\[(\d+)\]\.u_lane\.u_ped_ram\.} $name -> lane]} {
    set ped($lane) $inst
  } elseif {[regexp {g_lane\[(\d+)\]\.u_lane\.u_avg_ram\.} $name -> lane]} {
    set avg($lane) $inst
  } elseif {[regexp {^u_train\.u_mask_ram\.} $name]} {
    set mask $inst
  } else {
    error "floorplan: macro $name belongs to no lane and is not the mask memory"
  }
}
if {[array size ped] != $lanes || [array size avg] != $lanes || ![info exists mask]} {
  error "floorplan: expected $lanes pedestal and averages memories and one mask memory"
}

set lane_width [microns [[$ped(0) getMaster] getWidth]]
set lane_height [microns [[$ped(0) getMaster] getHeight]]
set mask_width [microns [[$mask getMaster] getWidth]]
set mask_height [microns [[$mask getMaster] getHeight]]

# smallest strip that holds the macro rows
set channel [expr {max($::env(NORTH_CHANNEL), $::env(SOUTH_CHANNEL))}]
set row_span [expr {$::env(WEST_GAP) + $mask_width + $lanes * ($lane_width + $channel)}]
set min_height [expr {$::env(SOUTH_BAND) + 2 * $lane_height + $::env(MIDDLE_BAND_MIN) + $::env(NORTH_BAND)}]
set macro_die_width [expr {max($row_span + 2 * $margin, $::env(ASPECT_RATIO) * ($min_height + 2 * $margin))}]

# strip that gives the target utilization outside macros and halos
set blocked 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set blocked [expr {$blocked + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + 2 * $halo)}]
}
set core_needed [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0) + $blocked}]
set aspect $::env(ASPECT_RATIO)
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin * $aspect - $core_needed * $aspect}]
set area_die_width [expr {(-$b + sqrt($b * $b - 4.0 * $c)) / 2.0}]

if {$area_die_width >= $macro_die_width} {
  set die_width $area_die_width
  set bound "utilization"
} else {
  set die_width $macro_die_width
  set bound "macros"
}

# core on whole sites and rows, so that nothing is snapped away
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_width [expr {ceil(($die_width - 2 * $margin_x) / $site_width - 1e-6) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [expr {round(($die_width / $aspect - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $::env(FLOW_SCRIPTS)/tracks.tcl


proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {[dbu $x] - ([$box xMin] - [dbu $x])}] [expr {[dbu $y] - ([$box yMin] - [dbu $y])}]
  $inst setPlacementStatus FIRM
}

proc row_bottom {top height} {
  set pitch $::env(MACRO_TOP_PITCH)
  set offset $::env(MACRO_TOP_OFFSET)
  set top [expr {floor(($top - $offset) / $pitch) * $pitch + $offset}]
  return [snap [expr {$top - $height}] 0.005]
}

# the core as snapped to sites and rows
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_width [expr {[microns [$core xMax]] - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# macro columns, widened evenly when the strip is set by utilization
set free_width [expr {$core_width - $::env(WEST_GAP) - $mask_width - $lanes * $lane_width}]
set channel [expr {$free_width / $lanes}]

set north_y [row_bottom [expr {$core_top - $::env(NORTH_BAND)}] $lane_height]
set south_y [row_bottom [expr {$core_bottom + $::env(SOUTH_BAND) + $lane_height}] $lane_height]

set mask_x [snap [expr {$core_left + $::env(WEST_GAP)}] $site_width]
place_block $mask $mask_x $south_y R0

# lane 0 at the west; the last column is flush with the east core edge
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$core_left + $::env(WEST_GAP) + $mask_width + $channel + $lane * ($lane_width + $channel)}]
  set x [snap $x 0.005]
  if {$lane == $lanes - 1} {
    set x [expr {$core_left + $core_width - $lane_width}]
  }
  place_block $ped($lane) $x $north_y MX
  place_block $avg($lane) $x $south_y R0
  set column($lane) [list $x [expr {$x + $lane_width}]]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# soft blockages keep the placer's logic out of the channels, which the
# wires between the bands need; buffers may still go there
if {$::env(CHANNEL_BLOCKAGE)} {
  for {set lane 0} {$lane < $lanes - 1} {incr lane} {
    set left [lindex $column($lane) 1]
    set right [lindex $column([expr {$lane + 1}]) 0]
    foreach bottom [list $north_y $south_y] {
      set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $bottom] [dbu $right] [dbu [expr {$bottom + $lane_height}]]]
      $blockage setSoft
    }
  }
}

# pins
set dig_bcr {}
set west_pins {}
set ser_pins {}
set other_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^dig_sample\[(\d+)\]$} $name -> bit]} {
    lappend dig_lane([expr {$bit / 48}]) $name
  } elseif {$name eq "dig_bcr"} {
    lappend dig_bcr $name
  } elseif {[string match ser_* $name]} {
    lappend ser_pins $name
  } elseif {[regexp {^(ahb_|scan_|bc_clk|core_clk|bc2x_clk|hclk|rst_n|hresetn)} $name]} {
    lappend west_pins $name
  } else {
    lappend other_pins $name
  }
}
if {[llength $other_pins] > 0} {
  error "floorplan: no edge is assigned to ports [join $other_pins]"
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign $column($lane) left right
  set_io_pin_constraint -pin_names $dig_lane($lane) -region top:[format %.2f $left]-[format %.2f $right]
}
set bcr_left [expr {$core_left + $::env(WEST_GAP)}]
set_io_pin_constraint -pin_names $dig_bcr -region top:[format %.2f $bcr_left]-[format %.2f [expr {$bcr_left + $mask_width}]]
set middle [expr {$die_width / 2.0}]
set half_span [expr {$::env(SER_PIN_SPAN) / 2.0}]
set_io_pin_constraint -pin_names $ser_pins -region bottom:[format %.2f [expr {$middle - $half_span}]]-[format %.2f [expr {$middle + $half_span}]]
set_io_pin_constraint -pin_names $west_pins -region left:*

place_pins -hor_layers $::env(PIN_HOR_LAYER) -ver_layers $::env(PIN_VER_LAYER) -exclude right:* -corner_avoidance 20

# floorplan figures
set core_area [expr {$core_width * $core_height}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {max([microns [$box xMin]] - $halo, $core_left)}]
  set right [expr {min([microns [$box xMax]] + $halo, $core_left + $core_width)}]
  set bottom [expr {max([microns [$box yMin]] - $halo, $core_bottom)}]
  set top [expr {min([microns [$box yMax]] + $halo, $core_top)}]
  set macro_area [expr {$macro_area + ($right - $left) * ($top - $bottom)}]
}
set file [open $::env(STAGE_DIR)/floorplan.rpt w]
puts $file [format "die_width_um %.3f" $die_width]
puts $file [format "die_height_um %.3f" $die_height]
puts $file [format "core_width_um %.3f" $core_width]
puts $file [format "core_height_um %.3f" $core_height]
puts $file [format "aspect_ratio %.3f" [expr {$die_width / $die_height}]]
puts $file [format "std_cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_halo_area_um2 %.1f" $macro_area]
puts $file [format "utilization_pct %.2f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $file [format "target_utilization_pct %.2f" $::env(CORE_UTILIZATION)]
puts $file "strip_set_by $bound"
puts $file [format "channel_um %.3f" [expr {$channel}]]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$inst getBBox]
  puts $file [format "macro %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $file

save_stage
