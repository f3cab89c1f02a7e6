# Lane block global placement

source flow/dbf_lane_block/setup.tcl
open_stage 4_scan_swap

# Keep the placer's repair off the scan enable net, whose tree is built after the chains are stitched
set_dont_touch [get_nets scan_en]

# Spread the cells with timing at the slow corner
global_placement -timing_driven -virtual_cts -routability_driven -density 0.70 -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/5_global_place.odb
