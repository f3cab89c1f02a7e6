# Detailed routing of the 8K120 top

set ::clock_tree_built 1
source flow/dbf8k_top/setup.tcl
open_stage 11_global_route
set_propagated_clock [all_clocks]

# Route on M2 to M7
# The router's result depends on its thread count, which the top pins.
set reports $build/reports
file mkdir $reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1

# Check antennas
# The kit's technology LEF has no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $reports/antenna.rpt

# Write the layout before extraction, which drops the router's patches
write_db $build/12_detail_route.odb

# Time the extracted layout at each corner
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_arrival
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $reports/routed_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $reports/routed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_electrical.rpt
foreach corner $corners {
    puts [format "corner %s: setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max
report_tns -min
