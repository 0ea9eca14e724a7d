source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/common.tcl

set ::clock_tree_built 1
load_timing func10g
if {![file exists $::env(TIMING_SPEF)]} {
  error "mask_paths: parasitics $::env(TIMING_SPEF) not found"
}
read_spef $::env(TIMING_SPEF)

# planned repeaters that a register's output reaches through buffers alone
proc repeaters_after {inst} {
  set found {}
  set work [list $inst]
  while {[llength $work] > 0} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {![$load isInputSignal] || ![regexp {__(buf|clkbuf)_\d+$} [[$next getMaster] getName]] || [info exists seen($next)]} {
          continue
        }
        set seen($next) 1
        lappend work $next
        if {[string match "$::env(ECO_PREFIX)_repeat_*" [$next getName]]} {
          lappend found $next
        }
      }
    }
  }
  return $found
}

# each lane takes bits 4l to 4l+3 of the mask into the noise cut of its ET
# registers
set file [open $::env(MASK_PATHS_REPORT) w]
puts $file [format "%-5s %10s %16s %18s" lane repeaters mask_setup_ns update_loop_ns]
for {set lane 0} {[llength [get_cells -quiet g_lane\[$lane\].u_lane.u_avg_ram.u_macro]] > 0} {incr lane} {
  set registers {}
  set count 0
  for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
    set inst [$block findInst [db_name "u_config.tower_mask\[$bit\]\$_SDFFE_PP0P_"]]
    if {$inst eq "NULL"} {
      error "mask_paths: no register for bit $bit of the tower mask"
    }
    incr count [llength [repeaters_after $inst]]
    lappend registers [get_cells "u_config.tower_mask\[$bit\]*"]
  }
  set ends [get_pins -quiet "g_lane\[$lane\].u_lane.et\[*/D"]
  if {[llength $ends] == 0} {
    error "mask_paths: no ET register in lane $lane"
  }
  set paths [find_timing_paths -from $registers -to $ends -path_delay max -group_path_count 1]
  set loop [find_timing_paths -to [get_pins g_lane\[$lane\].u_lane.u_avg_ram.u_macro/din0*] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0 || [llength $loop] == 0} {
    error "mask_paths: no mask or update loop path in lane $lane"
  }
  puts $file [format "%-5d %10d %16.3f %18.3f" $lane $count [get_property [lindex $paths 0] slack] [get_property [lindex $loop 0] slack]]
}
close $file
