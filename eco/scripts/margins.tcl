# estimate against sign-off on the ECO's own nets: the repair's extraction
# (extract_parasitics -for_timing with the slow rules) and sign-off's SPEF of
# the same layout, read in turn; slews at the loads of every net that an ECO
# cell drives or feeds, and setup slack at every endpoint that such a net reaches
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/common.tcl

set ::clock_tree_built 1
load_timing func10g
foreach name [read_names $::env(ECO_ADDED)] {
  set added($name) 1
}
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[info exists added([[$iterm getInst] getName])]} {
      lappend nets $net
      break
    }
  }
}


proc measure {} {
  set slews {}
  set endpoints {}
  foreach net $::nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet "[db_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      dict set slews $name [get_property $pin slew_max]
    }
  }
  foreach path [find_timing_paths -through [get_nets -quiet [lmap net $::nets {db_name [$net getName]}]] -group_path_count 2000 -endpoint_path_count 1 -path_delay max] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return [list $slews $endpoints]
}

extract_parasitics -for_timing -ext_model_file [dict get $::env(EXTRACTION_RULES) slow]
lassign [measure] extracted_slews extracted_slacks
read_spef $::env(SIGNOFF_SPEF)
lassign [measure] signoff_slews signoff_slacks

set file [open $::env(MARGINS_REPORT) w]
set worst_ratio 0
set worst_slew ""
dict for {pin slew} $signoff_slews {
  if {![dict exists $extracted_slews $pin] || [dict get $extracted_slews $pin] <= 0} {
    continue
  }
  set ratio [expr {$slew / [dict get $extracted_slews $pin]}]
  if {$slew > 0.2 && $ratio > $worst_ratio} {
    set worst_ratio $ratio
    set worst_slew [format "%s extracted %.3f sign-off %.3f ns" $pin [dict get $extracted_slews $pin] $slew]
  }
}
set worst_shift -1
set worst_path ""
dict for {endpoint slack} $signoff_slacks {
  if {![dict exists $extracted_slacks $endpoint]} {
    continue
  }
  set shift [expr {[dict get $extracted_slacks $endpoint] - $slack}]
  if {$shift > $worst_shift} {
    set worst_shift $shift
    set worst_path [format "%s extracted %.3f sign-off %.3f ns" $endpoint [dict get $extracted_slacks $endpoint] $slack]
  }
}
puts $file "nets [llength $nets] load_pins [dict size $signoff_slews] endpoints [dict size $signoff_slacks]"
puts $file [format "slew_ratio_worst %.3f (slews over 0.2 ns): %s" $worst_ratio $worst_slew]
puts $file [format "setup_slack_overestimate_worst %.3f ns: %s" $worst_shift $worst_path]
close $file
puts "margins: [llength $nets] nets, slew ratio [format %.3f $worst_ratio], setup over-estimate [format %.3f $worst_shift] ns"
