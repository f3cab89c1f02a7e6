# Lane block timing ECO on the routed layout

set ::clock_tree_built 1
source flow/dbf_lane_block/setup.tcl
source $::env(LAYOUT_HOOKS)
open_stage 12_detail_route
set_propagated_clock [all_clocks]
set_thread_count 4

# Time the extracted layout
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
foreach corner $corners {
    puts [format "before: corner %s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair the last setup, hold, slew and load misses, routing each change
# Routing moves the hold slack of the scan links by a few picoseconds, so the ECO keeps a small margin.
repair_routed_layout $rules M2 M5 3

# Check the routes again
set reports $build/reports
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antenna.rpt
check_wiring

# Write the layout before the last extraction, which drops the router's patches
write_db $build/13_route_eco.odb

# Report the extracted layout
extract_parasitics -for_timing -ext_model_file $rules
report_clock_arrival
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_tns -max
report_tns -min

# Count the violations that the check found
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    set violations [llength [regexp -all -inline -line {^violation type} [read $file]]]
    close $file
}

# Write the figures of the routed block
set summary [open $reports/route_summary.txt w]
foreach corner $corners {
    puts $summary [format "setup/%s %.1f" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "hold/%s %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $summary "router_violations $violations"
close $summary
puts "router violations: $violations"
