name,figure,value
kingaroy_tpp,bench_lane_towers_per_crossing,4
kingaroy_tpp,bench_latency_crossings,9
kingaroy_tpp,cell_area_um2,666300
kingaroy_tpp,core_area_um2,6.10168e+06
kingaroy_tpp,die_area_um2,6.23518e+06
kingaroy_tpp,excepted_endpoints,1656
kingaroy_tpp,exceptions,15
kingaroy_tpp,hold_slack_ns,0.081195
kingaroy_tpp,latency_mode_difference,0
kingaroy_tpp,max_delays_ns,9.98
kingaroy_tpp,period_ns,9.98
kingaroy_tpp,power_mw,233.613
kingaroy_tpp,setup_slack_ns,0.278886
kingaroy_tpp,synth_cells,39830
kingaroy_tpp,timed_endpoints,56272
kingaroy_tpp,wire_length_um,4.59207e+06
