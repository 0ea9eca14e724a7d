source $::env(FLOW_SCRIPTS)/load.tcl

set mode $::env(TIMING_MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
load_timing $mode

if {![file exists $::env(TIMING_SPEF)]} {
  error "timing: parasitics $::env(TIMING_SPEF) not found"
}
read_spef $::env(TIMING_SPEF)

proc worst {clock delay} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set out $::env(TIMING_REPORT)
set file [open $out w]
puts $file [format "mode %s corner %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" \
  $mode $corner $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
puts $file ""
puts $file [format "%-10s %12s %12s" clock setup_wns_ns hold_wns_ns]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $file [format "%-10s %12s %12s" $name [worst $name max] [worst $name min]]
}
# the averages update loop of each lane, to its write port
if {$mode ne "shift"} {
  for {set lane 0} {[llength [get_cells -quiet g_lane\[$lane\].u_lane.u_avg_ram.u_macro]] > 0} {incr lane} {
    set paths [find_timing_paths -to [get_pins g_lane\[$lane\].u_lane.u_avg_ram.u_macro/din0*] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      error "timing: no update loop path in lane $lane"
    }
    puts $file [format "update loop lane %d setup_slack_ns %.3f" $lane [get_property [lindex $paths 0] slack]]
  }
}
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $out
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out

if {$setup < 0 || $hold < 0} {
  puts "timing: $mode at $corner misses setup ($setup) or hold ($hold)"
  exit 1
}
