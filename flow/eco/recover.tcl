# area and power back on the extracted wires: cells on paths with slack are
# sized down while every path keeps RECOVER_SETUP_MARGIN at the slow corner,
# then hold is mended, since a smaller cell also loads its driver less
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)
repair_timing -hold -hold_margin 0.02
