source $::env(FLOW_SCRIPTS)/load.tcl

set ::clock_tree_built 1
load_timing func10g
if {![file exists $::env(TIMING_SPEF)]} {
  error "mask_paths: parasitics $::env(TIMING_SPEF) not found"
}
read_spef $::env(TIMING_SPEF)

# planned repeaters on a timing path
proc repeaters_on {path} {
  set count 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string match "$::env(ECO_PREFIX)_repeat_*" [get_name [get_property $pin instance]]]} {
      incr count
    }
  }
  return $count
}

# each lane takes bits 4l to 4l+3 of the mask into the noise cut of its ET
# registers
set file [open $::env(MASK_PATHS_REPORT) w]
puts $file [format "%-5s %10s %16s %18s" lane repeaters mask_setup_ns update_loop_ns]
for {set lane 0} {[llength [get_cells -quiet g_lane\[$lane\].u_lane.u_avg_ram.u_macro]] > 0} {incr lane} {
  set ends [get_pins -quiet "g_lane\[$lane\].u_lane.et\[*/D"]
  if {[llength $ends] == 0} {
    error "mask_paths: no ET register in lane $lane"
  }
  # repeaters on each bit's worst path into the lane
  set registers {}
  set count 0
  for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
    set register [get_cells -quiet "u_config.tower_mask\[$bit\]*"]
    if {[llength $register] != 1} {
      error "mask_paths: no register for bit $bit of the tower mask"
    }
    set bit_paths [find_timing_paths -from $register -to $ends -path_delay max -group_path_count 1]
    if {[llength $bit_paths] == 0} {
      error "mask_paths: no path from bit $bit of the tower mask into lane $lane"
    }
    incr count [repeaters_on [lindex $bit_paths 0]]
    lappend registers $register
  }
  set paths [find_timing_paths -from $registers -to $ends -path_delay max -group_path_count 1]
  set loop [find_timing_paths -to [get_pins g_lane\[$lane\].u_lane.u_avg_ram.u_macro/din0*] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0 || [llength $loop] == 0} {
    error "mask_paths: no mask or update loop path in lane $lane"
  }
  puts $file [format "%-5d %10d %16.3f %18.3f" $lane $count [get_property [lindex $paths 0] slack] [get_property [lindex $loop 0] slack]]
}
close $file
