# last repairs on the extracted wires, with small margins, since each change
# is routed and extracted again: setup, hold, then the limits, which the
# new buffers of the first two can break
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.02
repair_design -slew_margin 10 -cap_margin 10
