source $::env(FLOW_SCRIPTS)/load.tcl

set db [ord::get_db]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]]
}

# flops behind the fmt switch gates, through logic only
proc switch_flops {} {
  set found {}
  foreach gate [$::block getInsts] {
    if {![regexp {^u_clocks\.u_fmt_(bc|bc2x)_nand$} [plain_name $gate]]} {
      continue
    }
    set pending [list [$gate findITerm B]]
    set seen {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending iterm]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[lsearch -exact $seen $inst] >= 0} {
          continue
        }
        lappend seen $inst
        if {[is_flop $inst]} {
          lappend found $inst
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend pending $input
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

set unscanned [switch_flops]
if {[llength $unscanned] != 2} {
  error "scan_swap: expected the two enable flops of the fmt switch, found [llength $unscanned]"
}

set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

set swapped 0
array set by_master {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [lsearch -exact $unscanned $inst] >= 0} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set twin_name [regsub {^sky130_fd_sc_hd__df} $master_name sky130_fd_sc_hd__sdf]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: $master_name has no scan twin"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set power {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
      lappend power [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} [concat $connections $power] {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  incr swapped
  incr by_master($master_name)
}

set file [open $::env(STAGE_DIR)/scan_swap.rpt w]
puts $file "swapped $swapped"
foreach master [lsort [array names by_master]] {
  puts $file "master $master $by_master($master)"
}
foreach inst $unscanned {
  puts $file "unscanned [plain_name $inst] [[$inst getMaster] getName]"
}
close $file

global_connect

save_stage
