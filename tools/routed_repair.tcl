# repair on extracted wires after detailed routing: limits, setup and hold,
# each round routed and extracted again, and taken back if it loses; antennas
# are left to the stage, whose bridges sign-off reads as the router does. The
# scan ports are constant in every mode but still have their slew judged.
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file [dict get $::env(EXTRACTION_RULES) slow]] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -case_ports] \
  -route_args [list -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)] -skip_layers -more_rounds -skip_antennas
