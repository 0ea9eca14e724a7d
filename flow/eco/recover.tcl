# area and power back on the extracted wires: cells on paths with slack are
# sized down while every path keeps RECOVER_SETUP_MARGIN at the slow corner.
# The repair takes itself back whole where it ends a few ps under the margin
# it was given, so it is asked again with 0.03 ns more, up to three times.
set area_before [rsz::design_area]
set margin $::env(RECOVER_SETUP_MARGIN)
for {set attempt 0} {$attempt < 4} {incr attempt} {
  repair_timing -recover_power 100 -setup_margin $margin
  if {[rsz::design_area] < $area_before} {
    break
  }
  set margin [expr {$margin + 0.03}]
}
puts "recover: area [format %.0f [expr {$area_before * 1e12}]] -> [format %.0f [expr {[rsz::design_area] * 1e12}]] um2, setup margin $margin ns"

# then hold, since a smaller cell also loads its driver less, and the limits,
# which a smaller driver of a long wire can break
repair_timing -hold -hold_margin 0.02
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
