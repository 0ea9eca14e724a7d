read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the role of a cell, from its master and the name the flow gave it, or the
# design's name for the cells of the clock switch
proc role {name master} {
  if {[$master isBlock]} {
    return macro
  }
  set cell [$master getName]
  foreach {pattern kind} {
    *__tapvpwrvgnd_* tap *__fill_* fill *__decap_* fill *__diode_* diode
    *__sdlclkp_* "clock gate" *__conb_* tie
  } {
    if {[string match $pattern $cell]} {
      return $kind
    }
  }
  foreach {pattern kind} {
    clock_pad* "clock pad" clock_*_lead "clock trunk and spine" clock_*_root "clock trunk and spine"
    clock_*_trunk* "clock trunk and spine" clock_*_spine* "clock trunk and spine"
    clock_*_tap* "clock tap" clock_*_gates* "clock tap" clock_enable_delay_* "clock enable delay"
    clkbuf_* "clock tree" u_clocks.u_*_tmux* "clock switch" u_clocks.u_scan_mode_inv "clock switch" u_clocks.u_fmt_* "clock switch"
    hold* "hold buffer" input* "port buffer" output* "port buffer"
    antbuf* "antenna buffer" antload* "antenna buffer" scan_out_gate_* "scan chain gate"
    rebuffer* "timing repair" split* "timing repair" remap* "timing repair" gate_clone* "timing repair"
    load_slew* "slew and load repair" max_cap* "slew and load repair" max_length* "slew and load repair"
    wire* "slew and load repair" fanout* "slew and load repair"
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  if {[string match clock_* $name]} {
    error "area account: no role for clock cell $name ($cell)"
  }
  if {[string match *__sdf* $cell]} {
    return "scan flop"
  }
  if {[string match *__df* $cell]} {
    return "flop"
  }
  return logic
}

if {[info exists ::env(AREA_ROLES)]} {
  set roles [open $::env(AREA_ROLES) w]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set kind [role $name $master]
  if {[info exists roles]} {
    puts $roles "$name\t[$master getName]\t$kind"
  }
  incr count($kind)
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set sum($kind) [expr {[info exists sum($kind)] ? $sum($kind) + $area : $area}]
}
if {[info exists roles]} {
  close $roles
}

set file [open $::env(AREA_OUT) w]
foreach kind [lsort [array names count]] {
  puts $file [format "%s\t%d\t%.1f" $kind $count($kind) $sum($kind)]
}
close $file
