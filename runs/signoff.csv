name,figure,value
dbf8k_top,bench_latency_cycles,14
dbf8k_top,bench_line_cycles,192
dbf8k_top,bench_luma_lanes,4
dbf8k_top,cell_area_um2,11382.8
dbf8k_top,core_area_um2,87797.3
dbf8k_top,die_area_um2,87797.3
dbf8k_top,excepted_endpoints,0
dbf8k_top,exceptions,2
dbf8k_top,hold_slack_ns,0.006919
dbf8k_top,latency_spread_cycles,0
dbf8k_top,period_ns,0.709
dbf8k_top,power_mw,134.115
dbf8k_top,setup_slack_ns,9.2e-05
dbf8k_top,synth_cells,41209
dbf8k_top,timed_endpoints,86155
dbf8k_top,wire_length_um,1.01651e+06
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
dbf_top,cell_area_um2,15652.2
dbf_top,core_area_um2,83550.5
dbf_top,die_area_um2,83550.5
dbf_top,excepted_endpoints,0
dbf_top,exceptions,2
dbf_top,hold_slack_ns,0.007208
dbf_top,latency_spread_cycles,0
dbf_top,period_ns,0.709
dbf_top,power_mw,88.9486
dbf_top,setup_slack_ns,0.027849
dbf_top,stripe_line_lane_cycles,768
dbf_top,synth_cells,75318
dbf_top,timed_endpoints,96249
dbf_top,wire_length_um,982015
