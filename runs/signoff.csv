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
kingaroy_tpp_mask,bench_lane_towers_per_crossing,4
kingaroy_tpp_mask,bench_latency_crossings,9
kingaroy_tpp_mask,cell_area_change_um2,6158.69
kingaroy_tpp_mask,cell_area_um2,672459
kingaroy_tpp_mask,core_area_um2,6.10168e+06
kingaroy_tpp_mask,die_area_um2,6.23518e+06
kingaroy_tpp_mask,excepted_endpoints,1848
kingaroy_tpp_mask,exceptions,15
kingaroy_tpp_mask,hold_slack_ns,0.083946
kingaroy_tpp_mask,latency_mode_difference,0
kingaroy_tpp_mask,max_delays_ns,9.98
kingaroy_tpp_mask,period_ns,9.98
kingaroy_tpp_mask,power_change_mw,0.205918
kingaroy_tpp_mask,power_mw,233.806
kingaroy_tpp_mask,setup_slack_ns,0.141167
kingaroy_tpp_mask,synth_cells,39767
kingaroy_tpp_mask,timed_endpoints,56560
kingaroy_tpp_mask,wire_length_um,4.69138e+06
