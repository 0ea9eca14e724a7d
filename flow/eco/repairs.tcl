# last repairs on the extracted wires, since each change is routed and
# extracted again: setup with the 0.15 ns by which the flow's extraction can
# read a path faster than sign-off's (r29 estimates), which also mends what
# the recovery's new routes cost, then hold, then the limits, which the new
# buffers of the first two can break
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.02
repair_design -slew_margin 10 -cap_margin 10
