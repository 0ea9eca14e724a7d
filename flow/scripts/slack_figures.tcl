proc first_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

# worst setup and hold, overall, by clock and at the ports
proc slack_figures {} {
  set inputs [all_inputs -no_clocks]
  set lines [list [format "all setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend lines [format "%s setup %s hold %s" $name \
      [first_slack -path_group $name -path_delay max] [first_slack -path_group $name -path_delay min]]
  }
  lappend lines [format "inputs setup %s hold %s" \
    [first_slack -from $inputs -path_delay max] [first_slack -from $inputs -path_delay min]]
  lappend lines [format "outputs setup %s hold %s" \
    [first_slack -to [all_outputs] -path_delay max] [first_slack -to [all_outputs] -path_delay min]]
  return [join $lines \n]
}
