source $::env(FLOW_SCRIPTS)/load.tcl

set mode $::env(REPORT_MODE)
load_timing $mode
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement

set out $::env(STAGE_DIR)/timing_$mode.rpt
set file [open $out w]
puts $file "mode $mode"
puts $file [format "%-10s %10s %10s %10s %8s" clock period_ns wns_ns tns_ns failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  if {[llength $worst] == 0} {
    set wns "none"
  } else {
    set wns [format %.3f [get_property [lindex $worst 0] slack]]
  }
  puts $file [format "%-10s %10.3f %10s %10.3f %8d" $name [get_property $clock period] $wns $tns [llength $paths]]
}
close $file

proc section {title args} {
  set file [open $::out a]
  puts $file "\n== $title"
  close $file
  if {[catch {report_checks -path_delay max -format full_clock_expanded -digits 3 {*}$args >> $::out} message]} {
    set file [open $::out a]
    puts $file "no path: $message"
    close $file
  }
}

foreach clock [all_clocks] {
  section "worst path, [get_name $clock]" -path_group [get_name $clock]
}
section "sram half-cycle read, averages" -through [get_pins -of_objects [get_cells *u_avg_ram.u_macro] -filter "name =~ dout1*"]
section "sram half-cycle read, pedestals" -through [get_pins -of_objects [get_cells *u_ped_ram.u_macro] -filter "name =~ dout1*"]
section "capture, bc_clk to core_clk" -from [get_clocks bc_clk] -to [get_clocks core_clk]
section "hand-over, core_clk to bc_clk" -from [get_clocks core_clk] -to [get_clocks bc_clk]
section "output, bc_clk to fmt_clk" -from [get_clocks bc_clk] -to [get_clocks fmt_clk]
section "rate select, u_config to bc_clk register" -from [get_cells u_config.*rate*] -to [get_clocks bc_clk]
section "rate select, bc_clk register to switch enables" -from [get_cells u_formatter.fmt_sel_bc2x*] \
  -to [get_pins -of_objects [get_cells u_clocks.enable_*] -filter "name == D"]
section "reset, bc_clk synchronizer to switch enables" -from [get_cells u_clocks.u_rst_bc_sync.stage2*] \
  -to [get_pins -of_objects [get_cells u_clocks.enable_*] -filter "name == D"]

# congestion of the routing grid, once
if {$mode ne "func10g"} {
  exit
}

global_route -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion.rpt \
  -guide_file $::env(STAGE_DIR)/route.guide

# north channels: nets whose guides cross the middle of each channel
# against the vertical tracks of the channel on met2 and met4
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_ped_ram} [$inst getName]]} {
    lappend north [$inst getBBox]
  }
}
set north [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north]
set channels {}
for {set index 0} {$index < [llength $north] - 1} {incr index} {
  set left [[lindex $north $index] xMax]
  set right [[lindex $north [expr {$index + 1}]] xMin]
  set middle [expr {([[lindex $north $index] yMin] + [[lindex $north $index] yMax]) / 2}]
  lappend channels [list $left $right $middle]
  set crossing($index) [dict create]
}
set guides [open $::env(STAGE_DIR)/route.guide]
set net ""
while {[gets $guides line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $line ni {( )}} {
    set net $line
  } elseif {[llength $words] == 5} {
    lassign $words x1 y1 x2 y2 layer
    set index 0
    foreach channel $channels {
      lassign $channel left right middle
      if {$x2 > $left && $x1 < $right && $y1 <= $middle && $y2 >= $middle} {
        dict set crossing($index) $net 1
      }
      incr index
    }
  }
}
close $guides
set file [open $::env(STAGE_DIR)/north_channels.rpt w]
puts $file [format "%-8s %10s %10s %8s %8s %6s" channel x_um width_um nets tracks usage]
set index 0
foreach channel $channels {
  lassign $channel left right middle
  set width [expr {[microns [expr {$right - $left}]]}]
  set tracks [expr {int($width / 0.46) + int($width / 0.92)}]
  set nets [dict size $crossing($index)]
  puts $file [format "%-8d %10.1f %10.1f %8d %8d %5.0f%%" $index [microns $left] $width $nets $tracks [expr {100.0 * $nets / $tracks}]]
  incr index
}
close $file

save_stage
