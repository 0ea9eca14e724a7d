source [file join [file dirname [info script]] .. .. .. constraints kingaroy_tpp.sdc]

# more than every period, and more than every hold margin
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 30.0 [all_clocks]
