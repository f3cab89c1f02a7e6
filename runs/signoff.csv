name,figure,value
dbf8k_top,bench_latency_cycles,14
dbf8k_top,bench_line_cycles,192
dbf8k_top,bench_luma_lanes,4
dbf8k_top,cell_area_um2,11526.7
dbf8k_top,core_area_um2,87797.3
dbf8k_top,die_area_um2,87797.3
dbf8k_top,excepted_endpoints,0
dbf8k_top,exceptions,2
dbf8k_top,hold_slack_ns,0.014238
dbf8k_top,latency_spread_cycles,0
dbf8k_top,period_ns,0.709
dbf8k_top,power_mw,135.293
dbf8k_top,setup_slack_ns,0.029094
dbf8k_top,synth_cells,40925
dbf8k_top,timed_endpoints,86259
dbf8k_top,wire_length_um,1.0318e+06
dbf_lane_block,bench_latency_cycles,14
dbf_lane_block,bench_line_cycles,192
dbf_lane_block,bench_luma_lanes,4
dbf_lane_block,cell_area_um2,1760.59
dbf_lane_block,core_area_um2,2478.6
dbf_lane_block,die_area_um2,2478.6
dbf_lane_block,excepted_endpoints,0
dbf_lane_block,exceptions,2
dbf_lane_block,hold_slack_ns,0.009565
dbf_lane_block,period_ns,0.709
dbf_lane_block,power_mw,7.55587
dbf_lane_block,setup_slack_ns,0.005279
dbf_lane_block,synth_cells,9985
dbf_lane_block,timed_endpoints,5964
dbf_lane_block,wire_length_um,61057.5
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
