source $::env(FLOW_SCRIPTS)/load.tcl

set power $::env(POWER_NET)
set ground $::env(GROUND_NET)

add_global_connection -net $power -pin_pattern {^VPWR$} -power
add_global_connection -net $power -pin_pattern {^VPB$}
add_global_connection -net $power -pin_pattern {^vccd1$}
add_global_connection -net $ground -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -pin_pattern {^VNB$}
add_global_connection -net $ground -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power -ground $ground

# rails, met4 straps over the cells, met5 straps over all as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(MET4_STRAP_WIDTH) \
  -pitch $::env(MET4_STRAP_PITCH) -offset $::env(MET4_STRAP_OFFSET)
add_pdn_stripe -grid core -layer met5 -width $::env(MET5_STRAP_WIDTH) \
  -pitch $::env(MET5_STRAP_PITCH) -offset $::env(MET5_STRAP_OFFSET)
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# memories join through their own met4 supply pins
set halo $::env(MACRO_HALO)
define_pdn_grid -name memories -macro -cells {sky130_sram_*} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -starts_with POWER
add_pdn_connect -grid memories -layers {met4 met5}

pdngen

set file [open $::env(STAGE_DIR)/power_grid.rpt w]
foreach net [list $power $ground] {
  if {[catch {check_power_grid -net $net} result]} {
    puts $file "$net fail $result"
    close $file
    error "pdn: check_power_grid failed on $net: $result"
  }
  puts $file "$net pass"
}
close $file

save_stage
