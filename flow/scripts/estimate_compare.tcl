set out $::env(ESTIMATE_DIR)
set flow $::env(ESTIMATE_FLOW)
set path_count [expr {[info exists ::env(ESTIMATE_PATHS)] ? $::env(ESTIMATE_PATHS) : 200}]
set net_count [expr {[info exists ::env(ESTIMATE_NETS)] ? $::env(ESTIMATE_NETS) : 50}]
set fit [expr {[info exists ::env(ESTIMATE_FIT)] ? $::env(ESTIMATE_FIT) : ""}]
if {![info exists ::env(ESTIMATE_HOOK)]} {
  error "estimate_compare: ESTIMATE_HOOK is not set, so the estimates would not be the flow's"
}

# views: name, stage, parasitics, fitted estimates
set views [list \
  signoff final $::env(ESTIMATE_SPEF) 0 \
  flow final $flow/final/$::env(DESIGN)_slow.spef 0 \
  final_placement final placement 0 \
  placement shift_repair placement 0 \
  global_route global_route global_routing 0]
if {$fit ne ""} {
  lappend views \
    final_placement_fit final placement 1 \
    placement_fit shift_repair placement 1 \
    global_route_fit global_route global_routing 1
}

proc read_table {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set header [split [lindex $lines 0] \t]
  set rows [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    dict set rows [lindex $fields 0] $row
  }
  return $rows
}

proc write_table {file header rows} {
  set channel [open $file w]
  puts $channel [join $header \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

if {[info exists ::env(ESTIMATE_VIEW)]} {
  source $::env(FLOW_SCRIPTS)/load.tcl

  set view $::env(ESTIMATE_VIEW)
  set stage $::env(ESTIMATE_STAGE)
  set parasitics $::env(ESTIMATE_PARASITICS)
  set ::clock_tree_built 1
  load_timing func10g
  if {$::env(ESTIMATE_FITTED)} {
    source $fit
  }

  if {$parasitics eq "placement"} {
    estimate_parasitics -placement -spef_file $out/$view/estimates.spef
  } elseif {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing -spef_file $out/$view/estimates.spef
  } elseif {[file exists $parasitics]} {
    read_spef $parasitics
  } else {
    error "estimate_compare: parasitics $parasitics not found"
  }

  proc terminal {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "estimate_compare: no pin or port $name"
    }
    return $pin
  }

  proc owner {name} {
    set slash [string last / $name]
    return [expr {$slash < 0 ? "port $name" : [string range $name 0 [expr {$slash - 1}]]}]
  }

  # wire delay from a driver to one load, the slower of rise and fall
  proc edge_delay {from to} {
    set delay ""
    foreach edge [get_timing_edges -from [terminal $from] -to [terminal $to]] {
      foreach property {delay_max_rise delay_max_fall} {
        set value [get_property $edge $property]
        if {[string is double -strict $value] && ($delay eq "" || $value > $delay)} {
          set delay $value
        }
      }
    }
    return $delay
  }

  proc wire_capacitance {net} {
    with_output_to_variable report {report_net -digits 6 $net}
    if {![regexp -line {Wire capacitance: *(?:[0-9.eE+-]+-)?([0-9.eE+-]+)} $report -> capacitance]} {
      error "estimate_compare: no wire capacitance for [get_full_name $net]"
    }
    return $capacitance
  }

  proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    return $worst
  }

  # worst endpoints on sign-off's extraction, each with the start of its worst path
  set pairs {}
  if {$view eq "signoff"} {
    set worst [dict create]
    set found [find_timing_paths -path_delay max -group_path_count [expr {5 * $path_count}] \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path $found {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
        dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
      }
    }
    foreach {endpoint item} [lrange [lsort -real -stride 2 -index {1 0} $worst] 0 [expr {2 * $path_count - 1}]] {
      lappend pairs $endpoint [lindex $item 1]
    }
  } else {
    dict for {endpoint row} [read_table $out/signoff/paths.tsv] {
      lappend pairs $endpoint [dict get $row startpoint]
    }
  }

  # slack of the worst path to each endpoint, and the path from sign-off's
  # start to it by cells and wires, from the launching pin on
  set rows {}
  set arcs [dict create]
  set path_arcs {}
  foreach {endpoint startpoint} $pairs {
    set worst [worst_path -to [terminal $endpoint]]
    set pair ""
    if {![catch {terminal $startpoint} start]} {
      set pair [worst_path -from $start -to [terminal $endpoint]]
    }
    if {$worst eq "" || $pair eq ""} {
      lappend rows [list $endpoint $startpoint - - - - - - - - -]
      continue
    }
    set points [get_property $pair points]
    set wires 0.0
    set longest 0.0
    set longest_net -
    set previous ""
    set wire_arcs {}
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [owner $name] ne [owner $previous]} {
        set delay [expr {$arrival - $previous_arrival}]
        set wires [expr {$wires + $delay}]
        set net [get_full_name [get_nets -of_objects [terminal $previous]]]
        dict set arcs "$previous $name" $net
        lappend wire_arcs "$previous $name"
        if {$delay > $longest} {
          set longest $delay
          set longest_net $net
        }
      }
      set previous $name
      set previous_arrival $arrival
    }
    lappend path_arcs [list $endpoint [join $wire_arcs ";"]]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    lappend rows [list $endpoint $startpoint [format %.4f [get_property $worst slack]] \
      [format %.4f [get_property $pair slack]] [format %.4f [get_property $pair required]] \
      [format %.4f [get_property [lindex $points 0] arrival]] [format %.4f $data] \
      [format %.4f [expr {$data - $wires}]] [format %.4f $wires] $longest_net [format %.4f $longest]]
  }
  write_table $out/$view/paths.tsv \
    {endpoint startpoint slack pair_slack required launch data cells wires longest_net longest_wire} $rows

  # longest signal nets, every clock net and the nets of the worst paths,
  # on the final netlist only
  if {$stage eq "final" && $view eq "signoff"} {
    # the database escapes the brackets of a name, the timer does not
    set db_nets [dict create]
    set lengths [dict create SIGNAL {} CLOCK {}]
    foreach net [$block getNets] {
      set name [string map {\\ ""} [$net getName]]
      dict set db_nets $name $net
      set wire [$net getWire]
      if {[dict exists $lengths [$net getSigType]] && $wire ne "NULL"} {
        dict lappend lengths [$net getSigType] [list [$wire getLength] $name]
      }
    }
    set long {}
    foreach item [lrange [lsort -integer -decreasing -index 0 [dict get $lengths SIGNAL]] 0 [expr {$net_count - 1}]] {
      lappend long [lindex $item 1]
    }
    set clock {}
    foreach item [dict get $lengths CLOCK] {
      lappend clock [lindex $item 1]
    }
    set arc_rows {}
    dict for {arc net} $arcs {
      lappend arc_rows [list $arc $net]
    }
    write_table $out/signoff/path_wires.tsv {arc net} $arc_rows
    write_table $out/signoff/path_arcs.tsv {endpoint arcs} $path_arcs
    set names [lsort -unique [concat $long $clock [dict values $arcs]]]

    # routed length by layer and vias, as the router counts them
    report_wire_length -net $names -detailed_route -verbose -file $out/signoff/wire_length.txt
    set routed [dict create]
    set channel [open $out/signoff/wire_length.txt]
    foreach line [split [read $channel] \n] {
      if {[regexp {^drt: (\S+) (\S+) (\d+) (\d+) \S+ (\S+) (\S+) (\S+) (\S+)} $line -> net total pins vias met1 met2 met3 met4]} {
        dict set routed [string map {\\ ""} $net] [list $total $pins $vias $met1 $met2 $met3 $met4]
      }
    }
    close $channel
    tee -quiet -file $out/signoff/layers.txt {report_wire_length -summary -detailed_route}

    set net_rows {}
    foreach name $names {
      set net [dict get $db_nets $name]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {![dict exists $routed $name]} {
        error "estimate_compare: no routed length for $name"
      }
      set kind [expr {$name in $long ? "long" : $name in $clock ? "clock" : "path"}]
      lappend net_rows [list $name $kind \
        [format %.1f [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]] \
        [format %.1f [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]] \
        {*}[dict get $routed $name]]
    }
    write_table $out/signoff/routes.tsv {net kind width height length pins vias met1 met2 met3 met4} $net_rows
  }

  # wire capacitance and the slowest load of each net, and the delay of each path wire
  if {$stage eq "final"} {
    set net_rows {}
    foreach name [dict keys [read_table $out/signoff/routes.tsv]] {
      set net [get_nets $name]
      set driver ""
      set slowest 0.0
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
          set driver [get_full_name $pin]
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
          set driver [get_full_name $port]
        }
      }
      foreach load [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
        set load [get_full_name $load]
        if {$driver ne "" && $load ne $driver} {
          set delay [edge_delay $driver $load]
          if {$delay ne "" && $delay > $slowest} {
            set slowest $delay
          }
        }
      }
      lappend net_rows [list $name [format %.5f [wire_capacitance $net]] [format %.5f $slowest]]
    }
    write_table $out/$view/nets.tsv {net capacitance delay} $net_rows

    set arc_rows {}
    dict for {arc net} [read_table $out/signoff/path_wires.tsv] {
      set delay [edge_delay {*}$arc]
      lappend arc_rows [list $arc [expr {$delay eq "" ? "-" : [format %.5f $delay]}]]
    }
    write_table $out/$view/arcs.tsv {arc delay} $arc_rows
  }
  exit
}

# each view in a session of its own, since a session holds one database
set started [clock seconds]
file mkdir $out
foreach {view stage parasitics fitted} $views {
  set ::env(ESTIMATE_VIEW) $view
  set ::env(ESTIMATE_STAGE) $stage
  set ::env(ESTIMATE_PARASITICS) $parasitics
  set ::env(ESTIMATE_FITTED) $fitted
  set ::env(STAGE_INPUT) $flow/$stage/$::env(DESIGN).odb
  file delete -force $out/$view
  file mkdir $out/$view
  set view_started [clock seconds]
  if {[catch {exec [info nameofexecutable] -no_splash -exit -threads [thread_count] [info script] \
      > $out/$view/view.log 2>@1}]} {
    error "estimate_compare: view $view failed, see $out/$view/view.log"
  }
  puts "estimate_compare: view $view [expr {[clock seconds] - $view_started}] s"
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  return [list $count $mean [expr {sqrt($square / $count)}] [tcl::mathfunc::max {*}$values]]
}

# total resistance and capacitance of the named nets in a SPEF file, in ohm and pF
proc spef_nets {file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set map [dict create]
  set figures [dict create]
  set net ""
  set section ""
  set mapping 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set mapping 1
    } elseif {[regexp {^\*(C|R)_UNIT (.*)$} $line -> quantity unit]} {
      if {$unit ne [dict get {C "1 PF" R "1 OHM"} $quantity]} {
        error "estimate_compare: $file gives $quantity in $unit"
      }
    } elseif {[string equal -length 6 $line "*PORTS"]} {
      set mapping 0
    } elseif {[string equal -length 6 $line "*D_NET"]} {
      set mapping 0
      set key [lindex $line 1]
      set name [string map {\\ ""} [expr {[dict exists $map $key] ? [dict get $map $key] : $key}]]
      set net [expr {[dict exists $wanted $name] ? $name : ""}]
      set resistance 0.0
      set capacitance 0.0
      set section ""
    } elseif {$net eq ""} {
      if {$mapping && [regexp {^(\*\d+) (\S+)$} $line -> key name]} {
        dict set map $key $name
      }
    } elseif {[string index $line 0] eq "*"} {
      set section [lindex $line 0]
      if {$section eq "*END"} {
        dict set figures $net [list $resistance $capacitance]
        set net ""
      }
    } elseif {$section eq "*RES"} {
      set resistance [expr {$resistance + [lindex $line 3]}]
    } elseif {$section eq "*CAP"} {
      set capacitance [expr {$capacitance + [lindex $line end]}]
    }
  }
  close $channel
  return $figures
}

# least squares by the normal equations
proc fit_linear {rows values} {
  set width [llength [lindex $rows 0]]
  for {set i 0} {$i < $width} {incr i} {
    set vector($i) 0.0
    for {set j 0} {$j < $width} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach row $rows value $values {
    for {set i 0} {$i < $width} {incr i} {
      set vector($i) [expr {$vector($i) + [lindex $row $i] * $value}]
      for {set j 0} {$j < $width} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + [lindex $row $i] * [lindex $row $j]}]
      }
    }
  }
  for {set i 0} {$i < $width} {incr i} {
    for {set k [expr {$i + 1}]} {$k < $width} {incr k} {
      set factor [expr {$matrix($k,$i) / $matrix($i,$i)}]
      for {set j $i} {$j < $width} {incr j} {
        set matrix($k,$j) [expr {$matrix($k,$j) - $factor * $matrix($i,$j)}]
      }
      set vector($k) [expr {$vector($k) - $factor * $vector($i)}]
    }
  }
  set result {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    set sum $vector($i)
    for {set j [expr {$i + 1}]} {$j < $width} {incr j} {
      set sum [expr {$sum - $matrix($i,$j) * $coefficient($j)}]
    }
    set coefficient($i) [expr {$sum / $matrix($i,$i)}]
    set result [linsert $result 0 $coefficient($i)]
  }
  return $result
}

proc family {name} {
  regsub -all {\[\d+\]} $name {[]} name
  regsub {\$.*$} $name {} name
  regsub {^g_lane\[\]\.u_lane\.} $name {} name
  return $name
}

set report [open $out/estimate_compare.rpt w]
set estimate_views {}
foreach {view stage parasitics fitted} $views {
  if {$view ne "signoff"} {
    lappend estimate_views $view
  }
}
foreach view [concat signoff $estimate_views] {
  set paths($view) [read_table $out/$view/paths.tsv]
}
set reference $paths(signoff)
puts $report "parasitics against sign-off's extraction ($::env(ESTIMATE_SPEF)), func10g at the slow corner"
puts $report "database $flow, fitted estimates [expr {$fit eq "" ? "none" : $fit}]"
puts $report ""

# paths
puts $report "worst $path_count endpoints on sign-off's extraction; shortfall = sign-off minus the view (ns),"
puts $report "excess = the view minus sign-off; data from the launching pin, on the worst path from sign-off's start"
puts $report "wire and cell shortfall mean/max; clock: mean excess of the launching pin's and the capture"
puts $report "clock's arrival, sigma of their difference"
puts $report [format "%-20s %4s  %-29s %-29s %-15s %-15s %s" view paths \
  "data shortfall mean/sigma/max" "slack excess mean/sigma/max" "wire shortfall" "cell shortfall" "clock"]
foreach view $estimate_views {
  foreach key {data slack wires cells launch required skew} {
    set values($key) {}
  }
  dict for {endpoint row} $reference {
    set other [dict get $paths($view) $endpoint]
    if {[dict get $other data] eq "-"} {
      continue
    }
    foreach key {data wires cells} {
      lappend values($key) [expr {[dict get $row $key] - [dict get $other $key]}]
    }
    foreach key {slack launch required} {
      lappend values($key) [expr {[dict get $other $key] - [dict get $row $key]}]
    }
    lappend values(skew) [expr {[lindex $values(required) end] - [lindex $values(launch) end]}]
  }
  set line [format "%-20s %4d " $view [llength $values(data)]]
  foreach key {data slack} {
    append line [format " %+7.3f %7.3f %+7.3f       " {*}[lrange [statistics $values($key)] 1 3]]
  }
  foreach key {wires cells} {
    set figures [statistics $values($key)]
    append line [format " %+7.3f %+7.3f" [lindex $figures 1] [lindex $figures 3]]
  }
  foreach key {launch required} {
    append line [format " %+7.3f" [lindex [statistics $values($key)] 1]]
  }
  append line [format " %7.3f" [lindex [statistics $values(skew)] 2]]
  puts $report $line
}
puts $report ""

# by endpoint family
puts $report "mean data shortfall by endpoint and start family (ns)"
set families [dict create]
dict for {endpoint row} $reference {
  dict lappend families "[family $endpoint] from [family [dict get $row startpoint]]" $endpoint
}
puts $report [format "%-4s %s  %s" paths [join [lmap view $estimate_views {format %-19s $view}] " "] family]
foreach item [lsort -integer -decreasing -index 1 [lmap {name endpoints} $families {list $name [llength $endpoints]}]] {
  set name [lindex $item 0]
  set endpoints [dict get $families $name]
  set line [format "%4d" [llength $endpoints]]
  foreach view $estimate_views {
    set shortfalls {}
    foreach endpoint $endpoints {
      set other [dict get $paths($view) $endpoint]
      if {[dict get $other data] ne "-"} {
        lappend shortfalls [expr {[dict get $reference $endpoint data] - [dict get $other data]}]
      }
    }
    set figures [statistics $shortfalls]
    append line [format " %+7.3f (%+7.3f)  " [lindex $figures 1] [lindex $figures 3]]
  }
  puts $report "$line $name"
}
puts $report ""

# worst rows
set order {}
dict for {endpoint row} $reference {
  set other [dict get $paths(placement) $endpoint]
  set shortfall [expr {[dict get $other data] eq "-" ? -1e9 : [dict get $row data] - [dict get $other data]}]
  lappend order [list $endpoint $shortfall]
}
puts $report "15 endpoints with the largest data shortfall of the placement view (ns): sign-off slack and data,"
puts $report "then each view's data and shortfall"
puts $report [format "%-52s %7s %7s  %s" endpoint slack data [join [lmap view $estimate_views {format "%-15s" $view}] " "]]
foreach item [lrange [lsort -real -decreasing -index 1 $order] 0 14] {
  set endpoint [lindex $item 0]
  set row [dict get $reference $endpoint]
  set line [format "%-52s %7.3f %7.3f " $endpoint [dict get $row slack] [dict get $row data]]
  foreach view $estimate_views {
    set data [dict get $paths($view) $endpoint data]
    if {$data eq "-"} {
      append line [format " %15s" -]
    } else {
      append line [format " %7.3f %+7.3f" $data [expr {[dict get $row data] - $data}]]
    }
  }
  puts $report $line
}
puts $report ""

# nets on the final netlist
set routes [read_table $out/signoff/routes.tsv]
set net_views {}
foreach {view stage parasitics fitted} $views {
  if {$stage eq "final"} {
    lappend net_views $view
    set nets($view) [read_table $out/$view/nets.tsv]
    set arc_delays($view) [read_table $out/$view/arcs.tsv]
  }
}
puts $report "longest $net_count signal nets: routed length by layer (um), vias, wire capacitance (fF) and"
puts $report "slowest wire delay (ps) in [join $net_views {, }]; a net held constant in func10g has no estimate"
puts $report [format "%-14s %4s %6s %6s %6s %6s %6s %6s %4s  %-30s %s" net pins hpwl routed met1 met2 met3 met4 vias capacitance delay]
set long_rows {}
dict for {name row} $routes {
  if {[dict get $row kind] eq "long"} {
    lappend long_rows [list $name [dict get $row length]]
  }
}
foreach item [lsort -real -decreasing -index 1 $long_rows] {
  set name [lindex $item 0]
  set row [dict get $routes $name]
  set line [format "%-14s %4d %6.0f %6.0f %6.0f %6.0f %6.0f %6.0f %4d " $name [dict get $row pins] \
    [expr {[dict get $row width] + [dict get $row height]}] [dict get $row length] \
    [dict get $row met1] [dict get $row met2] [dict get $row met3] [dict get $row met4] [dict get $row vias]]
  foreach view $net_views {
    append line [format " %5.1f" [expr {1000 * [dict get $nets($view) $name capacitance]}]]
  }
  append line "  "
  foreach view $net_views {
    append line [format " %5.1f" [expr {1000 * [dict get $nets($view) $name delay]}]]
  }
  puts $report $line
}
puts $report ""

# wires of the worst paths by the share of their length on met1 and met2
puts $report "wires of the worst paths on the final netlist, by length and by the share on met1 and met2:"
puts $report "wires, routed length (mm), summed wire delay (ns) in [join $net_views {, }]"
set path_wires [read_table $out/signoff/path_wires.tsv]
set classes {}
dict for {arc row} $path_wires {
  set route [dict get $routes [dict get $row net]]
  set length [dict get $route length]
  set low [expr {$length > 0 ? ([dict get $route met1] + [dict get $route met2]) / $length : 1}]
  set class [expr {$length < 100 ? "under 100 um" : $low > 0.5 ? "over 100 um, mostly met1 and met2" : "over 100 um, mostly met3 and met4"}]
  dict lappend classes $class $arc
}
foreach class [lsort [dict keys $classes]] {
  set arcs [dict get $classes $class]
  set length 0.0
  foreach arc $arcs {
    set length [expr {$length + [dict get $routes [dict get $path_wires $arc net] length]}]
  }
  set line [format "%-36s %5d %7.2f" $class [llength $arcs] [expr {$length / 1000}]]
  foreach view $net_views {
    set sum 0.0
    foreach arc $arcs {
      set delay [dict get $arc_delays($view) $arc delay]
      if {$delay ne "-"} {
        set sum [expr {$sum + $delay}]
      }
    }
    append line [format " %7.3f" $sum]
  }
  puts $report $line
}
puts $report ""

# wires of each worst path, the same wires in every view
puts $report "wire delay of each worst path of sign-off, its own wires in each view (ns): shortfall mean/sigma/max"
set path_arcs [read_table $out/signoff/path_arcs.tsv]
foreach view [lsearch -all -inline -not -exact $net_views signoff] {
  set shortfalls {}
  dict for {endpoint row} $path_arcs {
    set shortfall 0.0
    foreach arc [split [dict get $row arcs] ";"] {
      set delay [dict get $arc_delays($view) $arc delay]
      if {$delay ne "-"} {
        set shortfall [expr {$shortfall + [dict get $arc_delays(signoff) $arc delay] - $delay}]
      }
    }
    lappend shortfalls $shortfall
  }
  puts $report [format "%-20s %+7.3f %7.3f %+7.3f" $view {*}[lrange [statistics $shortfalls] 1 3]]
}
puts $report ""

# extraction by layer
set names [dict keys $routes]
set extracted [spef_nets $::env(ESTIMATE_SPEF) $names]
set resistance_rows {}
set resistances {}
set capacitance_rows {}
set capacitances {}
dict for {name row} $routes {
  set lengths [lmap layer {met1 met2 met3 met4} {dict get $row $layer}]
  if {[dict get $row kind] ne "clock" && [dict get $row length] >= 20 && [dict exists $extracted $name]} {
    lassign [dict get $extracted $name] resistance capacitance
    lappend resistance_rows [concat $lengths [dict get $row vias]]
    lappend resistances $resistance
    lappend capacitance_rows $lengths
    lappend capacitances [expr {1000 * $capacitance}]
  }
}
set per_resistance [fit_linear $resistance_rows $resistances]
set per_capacitance [fit_linear $capacitance_rows $capacitances]
puts $report "sign-off's extraction by layer, least squares over [llength $resistances] routed signal nets of 20 um and more:"
puts $report [format "%-6s %14s %14s" layer "ohm per um" "fF per um"]
foreach layer {met1 met2 met3 met4} resistance [lrange $per_resistance 0 3] capacitance $per_capacitance {
  puts $report [format "%-6s %14.3f %14.4f" $layer $resistance $capacitance]
}
puts $report [format "%-6s %14.2f" via [lindex $per_resistance 4]]
puts $report ""

# resistance and capacitance per micron of pin box
set estimated [dict create]
foreach view $net_views {
  if {[file exists $out/$view/estimates.spef]} {
    dict set estimated $view [spef_nets $out/$view/estimates.spef $names]
  }
}
puts $report "resistance (ohm) and capacitance (fF) per um of pin box, signal and clock nets by box size and"
puts $report "by the share routed on met1 and met2; sign-off first, then [join [dict keys $estimated] {, }]"
foreach kind {signal clock} {
  foreach bin {{0 50} {50 150} {150 300} {300 500} {500 100000}} {
    foreach low {1 0} {
      set count 0
      set box 0.0
      set sums [dict create signoff {0.0 0.0}]
      dict for {view figures} $estimated {
        dict set sums $view {0.0 0.0}
      }
      dict for {name row} $routes {
        set hpwl [expr {[dict get $row width] + [dict get $row height]}]
        set length [dict get $row length]
        set share [expr {$length > 0 ? ([dict get $row met1] + [dict get $row met2]) / $length : 1}]
        if {([dict get $row kind] eq "clock") != ($kind eq "clock") || $hpwl < [lindex $bin 0] \
            || $hpwl >= [lindex $bin 1] || ($share > 0.5) != $low || ![dict exists $extracted $name]} {
          continue
        }
        set skip 0
        dict for {view figures} $estimated {
          if {![dict exists $figures $name] || [lindex [dict get $figures $name] 1] == 0} {
            set skip 1
          }
        }
        if {$skip} {
          continue
        }
        incr count
        set box [expr {$box + $hpwl}]
        foreach {view figures} [concat signoff [list $extracted] $estimated] {
          lassign [dict get $sums $view] resistance capacitance
          lassign [dict get $figures $name] net_resistance net_capacitance
          dict set sums $view [list [expr {$resistance + $net_resistance}] [expr {$capacitance + $net_capacitance}]]
        }
      }
      if {$count == 0} {
        continue
      }
      set line [format "%-6s %5s-%-6s %-9s %5d " $kind {*}$bin [expr {$low ? "met1/met2" : "met3/met4"}] $count]
      dict for {view sum} $sums {
        lassign $sum resistance capacitance
        append line [format "  %6.3f %6.3f" [expr {$resistance / $box}] [expr {1000 * $capacitance / $box}]]
      }
      puts $report $line
    }
  }
}
puts $report ""

set channel [open $out/signoff/layers.txt]
puts $report "signal and clock wire by layer, final layout"
puts $report [string trimright [read $channel]]
close $channel
close $report

puts "estimate_compare: $out/estimate_compare.rpt, [expr {[clock seconds] - $started}] s in all"
