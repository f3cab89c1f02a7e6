# Congestion estimate of the placed layout

source flow/dbf8k_top/setup.tcl
open_stage 9_detail_place

# Keep a share of each layer free for the detailed router
# M2 and M3 keep the most, because the cell pins are reached from them.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05

# Route without a clock tree and report the overflow
set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/placed_congestion.rpt -allow_congestion -verbose
