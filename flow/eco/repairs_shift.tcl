# hold in shift after the clock trim, then the limits again
repair_timing -hold -hold_margin 0.02
repair_design -slew_margin 10 -cap_margin 10
