run,record,luma_lanes,synth_cells,die_um,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct
planned_outline,first_placement.rst,4,138033,391.50 x 195.75,detail placement,7.6,0,-7.7,0.100,not routed,57185,74.6
wider_outline,first_placement.rst,4,120753,426.06 x 213.03,detail placement,9.7,0,-4.9,0.099,not routed,55132,60.9
sized_outline,first_placement.rst,2,89857,400.14 x 200.07,detail placement,7.5,0,-6.4,0.099,not routed,50655,63.3
first_route,first_route.rst,2,95875,404.46 x 202.23,routed ECO,12.1,0,8.9,0,0,52559,64.3
fixed_outline,fixed_outline.rst,2,95875,408.78 x 204.39,sign-off,10.8,0,9.2,0,0,52554,62.9
release,release.rst,2,88590,408.78 x 204.39,sign-off,21.5,0,9.7,0,0,51313,61.4
release_1_0,release_1_0.rst,2,88590,408.78 x 204.39,sign-off,16.4,0,5.3,0,0,51389,61.5
power_recovery,power_recovery.rst,2,74090,408.78 x 204.39,sign-off,35.9,0,8.7,0,0,49644,59.4
release_1_1,release_1_1.rst,2,74090,408.78 x 204.39,sign-off,35.9,0,8.7,0,0,49644,59.4
spare_first_pool,spare_cells.rst,2,74090,408.78 x 204.39,sign-off,13.7,0,7.7,0,0,49974,59.8
release_1_2,release_1_2.rst,2,74090,408.78 x 204.39,sign-off,33.6,0,6.4,0,0,50088,59.9
eco_start_in_config,eco_start_in_config.rst,2,74099,408.78 x 204.39,sign-off,33.6,0,6.5,0,0,50088,59.9
release_1_3,release_1_3.rst,2,74099,408.78 x 204.39,sign-off,33.6,0,6.5,0,0,50088,59.9
lane_first_signoff,dbf_lane_block_first_route.rst,4,9985,54.00 x 45.90,sign-off,-112.7,-22620,9.6,0,0,1761,71.6
lane_signoff,dbf_lane_block_first_route.rst,4,9985,54.00 x 45.90,sign-off,5.3,0,9.6,0,0,1761,71.6
dbf8k_top_first_route,dbf8k_top_first_route.rst,4,40283,412.56 x 206.28,route ECO,21.7,0,5.6,0,0,not measured,not measured
dbf8k_top_shared_linebuf,dbf8k_top_first_route.rst,4,40283,412.56 x 206.28,sign-off,16.8,0,2.4,0,0,59650,70.1
dbf8k_top_signoff,dbf8k_top_first_route.rst,4,41995,413.64 x 206.82,sign-off,25.1,0,0.4,0,0,59928,70.1
lane_freeze_signoff,dbf8k_signoff.rst,4,9985,54.00 x 45.90,sign-off,5.3,0,9.6,0,0,1761,71.6
dbf8k_top_freeze_signoff,dbf8k_signoff.rst,4,41995,419.04 x 209.52,sign-off,21.3,0,15.9,0,0,59861,68.4
release_2_0,release_2_0.rst,2,74099,408.78 x 204.39,sign-off,33.6,0,6.5,0,0,50088,59.9
release_2_0_lane,release_2_0.rst,4,9985,54.00 x 45.90,sign-off,5.3,0,9.6,0,0,1761,71.6
release_2_0_dbf8k_top,release_2_0.rst,4,42242,419.04 x 209.52,sign-off,26.5,0,14.6,0,0,59887,68.5
dbf8k_top_power_recovery,dbf8k_power_recovery.rst,4,40925,419.04 x 209.52,sign-off,29.1,0,14.2,0,0,60438,68.8
release_2_1,release_2_1.rst,2,74099,408.78 x 204.39,sign-off,33.6,0,6.5,0,0,50088,59.9
release_2_1_lane,release_2_1.rst,4,9985,54.00 x 45.90,sign-off,5.3,0,9.6,0,0,1761,71.6
release_2_1_dbf8k_top,release_2_1.rst,4,40925,419.04 x 209.52,sign-off,29.1,0,14.2,0,0,60438,68.8
release_2_2,release_2_2.rst,2,75318,408.78 x 204.39,sign-off,27.8,0,7.2,0,0,50108,60.0
release_2_2_lane,release_2_2.rst,4,9985,54.00 x 45.90,sign-off,5.3,0,9.6,0,0,1761,71.6
release_2_2_dbf8k_top,release_2_2.rst,4,41209,419.04 x 209.52,sign-off,0.1,0,6.9,0,0,60698,69.1
