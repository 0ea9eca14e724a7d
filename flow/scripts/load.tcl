read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# one corner by default, the slow one; CORNER picks another, CORNERS loads several
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    read_liberty -corner $corner $::env([string toupper $corner]_LIB)
    foreach lib $::env(SRAM_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set corner slow
  if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
  }
  read_liberty $::env([string toupper $corner]_LIB)
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
}

if {[info exists ::env(STAGE_INPUT)] && [string match *.odb $::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc save_stage {} {
  set dir $::env(STAGE_DIR)
  write_db $dir/$::env(DESIGN).odb
  write_def $dir/$::env(DESIGN).def
}

proc load_timing {mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC)
  if {[info exists ::env(REPAIR_MARGINS)] && $::env(REPAIR_MARGINS) ne ""} {
    read_sdc $::env(REPAIR_MARGINS)
  }
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met4 met5}
  # from the clock tree on, estimates follow the extraction rules
  if {[info exists ::env(ESTIMATE_HOOK)]} {
    source $::env(ESTIMATE_HOOK)
  }
  # and the repairs take every end within reach
  if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
  }
}

# register that drives an output port, through buffers only
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# worst setup and hold slack at each corner, on the parasitics last estimated
proc write_slack_report {} {
  set file [open $::env(STAGE_DIR)/slack.rpt w]
  foreach corner $::env(CORNERS) {
    puts $file [format "%-6s setup_wns_ns %8.3f hold_wns_ns %8.3f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  close $file
}
