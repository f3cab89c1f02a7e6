name,figure,value
dbf_top,bench_latency_cycles,15
dbf_top,bench_line_cycles,384
dbf_top,bench_luma_lanes,2
dbf_top,cell_area_um2,15632.4
dbf_top,core_area_um2,83550.5
dbf_top,die_area_um2,83550.5
dbf_top,excepted_endpoints,0
dbf_top,exceptions,2
dbf_top,hold_slack_ns,0.006435
dbf_top,latency_spread_cycles,0
dbf_top,period_ns,0.709
dbf_top,power_mw,89.6615
dbf_top,setup_slack_ns,0.033645
dbf_top,stripe_line_lane_cycles,768
dbf_top,synth_cells,74090
dbf_top,timed_endpoints,96049
dbf_top,wire_length_um,980765
dbf_top-start_in_config,bench_latency_cycles,15
dbf_top-start_in_config,bench_line_cycles,384
dbf_top-start_in_config,bench_luma_lanes,2
dbf_top-start_in_config,cell_area_um2,15632.4
dbf_top-start_in_config,core_area_um2,83550.5
dbf_top-start_in_config,die_area_um2,83550.5
dbf_top-start_in_config,excepted_endpoints,0
dbf_top-start_in_config,exceptions,2
dbf_top-start_in_config,hold_slack_ns,0.006455
dbf_top-start_in_config,latency_spread_cycles,0
dbf_top-start_in_config,period_ns,0.709
dbf_top-start_in_config,power_mw,89.6625
dbf_top-start_in_config,setup_slack_ns,0.033645
dbf_top-start_in_config,stripe_line_lane_cycles,768
dbf_top-start_in_config,synth_cells,74099
dbf_top-start_in_config,timed_endpoints,96057
dbf_top-start_in_config,wire_length_um,980954
