set mode $::env(VIEWS_MODE)
set side $::env(VIEWS_COMPARE_SIDE)
set out $::env(VIEWS_COMPARE)
set work $::env(VIEWS_COMPARE_WORK)
set masters {}

# ports and their clocks, inputs compared by their setup and hold
# constraints, outputs by their latest and earliest clock-to-output times
set cases {
  dig_sample[0]    input  bc_clk
  dig_sample[143]  input  bc_clk
  dig_sample[287]  input  bc_clk
  dig_bcr          input  bc_clk
  ser_word[0]      output fmt_clk
  ser_word[55]     output fmt_clk
  ser_word[111]    output fmt_clk
  ser_valid        output fmt_clk
  ser_first        output fmt_clk
  ahb_addr[0]      input  hclk
  ahb_wdata[31]    input  hclk
  ahb_sel          input  hclk
  ahb_rdata[0]     output hclk
  ahb_rdata[31]    output hclk
  ahb_readyout     output hclk
  rst_n            input  core_clk
  hresetn          input  hclk
}

# every port delay is zero at the clock's edge, so that both sides see the
# ports alike
proc zero_delay {command args} {
  set index [lsearch -exact $args -reference_pin]
  if {$index >= 0} {
    set args [lreplace $args $index $index+1]
  }
  set args [lreplace $args end-1 end-1 0.0]
  project_$command {*}$args
}

proc path_figure {port kind delay} {
  if {$kind eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -to $::capture -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return none
  }
  set path [lindex $paths 0]
  if {$kind eq "output"} {
    return [format %.4f [sta::time_sta_ui [$path data_arrival_time]]]
  }
  set slack [get_property $path slack]
  set clock [get_property $path endpoint_clock]
  if {$delay eq "max"} {
    return [format %.4f [expr {[get_property $clock period] - $slack}]]
  }
  return [format %.4f [expr {-$slack}]]
}

proc figures {cases} {
  set rows {}
  foreach {port kind clock} $cases {
    if {[llength [get_ports -quiet $port]] == 0} {
      error "views_compare: no port $port"
    }
    if {$kind eq "input"} {
      set arcs {setup max hold min}
    } else {
      set arcs {latest max earliest min}
    }
    set ::capture [get_clocks [expr {[dict exists $::masters $clock] ? [dict get $::masters $clock] : $clock}]]
    foreach {arc delay} $arcs {
      lappend rows [list $port $arc [path_figure $port $kind $delay]]
    }
  }
  return $rows
}

if {$side eq "flat"} {
  source $::env(FLOW_SCRIPTS)/load.tcl
  if {![info exists ::env(HANDOFF_VIEWS)]} {
    error "views_compare: HANDOFF_VIEWS is not set, so the flat side would drive its inputs"
  }
  read_spef $::env(VIEWS_SPEF)
  foreach command {set_input_delay set_output_delay} {
    rename $command project_$command
    interp alias {} $command {} zero_delay $command
  }
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC)
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename project_$command $command
  }
  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold 0.0 [all_clocks]

  # the resets carry no port delay in the functional modes
  foreach {port kind clock} $cases {
    if {$kind eq "input" && [llength [get_clocks -quiet $clock]] > 0} {
      set_input_delay 0.0 -clock [get_clocks $clock] -add_delay [get_ports $port]
    }
  }

  # the model's wrapper, with the block's ports
  set buses {}
  set scalars {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set direction [string map {INOUT inout INPUT input OUTPUT output} [$bterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $buses $bus] || $bit > [lindex [dict get $buses $bus] 1]} {
        dict set buses $bus [list $direction $bit]
      }
    } else {
      dict set scalars $name $direction
    }
  }
  set handle [open $work.wrapper.v w]
  set ports [concat [dict keys $buses] [dict keys $scalars]]
  puts $handle "module views_wrapper ([join $ports {, }]);"
  dict for {bus info} $buses {
    puts $handle "  [lindex $info 0] \[[lindex $info 1]:0\] $bus;"
  }
  dict for {name direction} $scalars {
    puts $handle "  $direction $name;"
  }
  puts $handle "  $::env(DESIGN) u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $handle "endmodule"
  close $handle

  write_sdc -no_timestamp $work.flat.sdc
} else {
  read_liberty $::env(VIEWS_LIBERTY)
  read_verilog $work.wrapper.v
  link_design views_wrapper

  # the clocks at the model's ports, fmt_clk at the port of its master in
  # this mode, with the tree's latency in the model's arcs
  set handle [open $work.flat.sdc]
  set flat [read $handle]
  close $handle
  foreach line [split [string map [list "\\\n" " "] $flat] \n] {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> name period]} {
      create_clock -name $name -period $period [get_ports $name]
    } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> name master]} {
      dict set masters $name $master
    }
  }
  set_propagated_clock [all_clocks]

  # the model's delays are not derated, its checks are: the block's own
  # derates go on its cells as a top would put them
  foreach line [split $flat \n] {
    if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> which value]} {
      set_timing_derate $which $value
    }
  }
  foreach {port kind clock} $cases {
    if {[dict exists $masters $clock]} {
      set clock [dict get $masters $clock]
    }
    if {$kind eq "input"} {
      set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
    } else {
      set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
      set_load 0.020 [get_ports $port]
    }
  }
}

set handle [open $work.$side w]
foreach row [figures $cases] {
  puts $handle [join $row]
}
close $handle

if {$side eq "model"} {
  set flat {}
  set handle [open $work.flat]
  foreach line [split [string trim [read $handle]] \n] {
    dict set flat [lrange $line 0 1] [lindex $line 2]
  }
  close $handle
  set handle [open $out w]
  puts $handle [format "%-16s %-9s %9s %9s %9s" port arc model_ns flat_ns diff_ns]
  foreach row [figures $cases] {
    lassign $row port arc model
    set reference [dict get $flat [list $port $arc]]
    if {$model eq "none" || $reference eq "none"} {
      set difference -
    } else {
      set difference [format %.4f [expr {$model - $reference}]]
    }
    puts $handle [format "%-16s %-9s %9s %9s %9s" $port $arc $model $reference $difference]
  }
  close $handle
  puts "views_compare: $mode written to $out"
}
