# Timing ECO on the routed 8K120 top

set ::clock_tree_built 1
source flow/dbf8k_top/setup.tcl
source $::env(LAYOUT_HOOKS)
open_stage 12_detail_route
set_propagated_clock [all_clocks]

# Time the extracted layout
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
foreach corner $corners {
    puts [format "before: corner %s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Time the scan inputs 10 ps early for hold while repairing
# The sign-off's port budgets count from the mean register arrival, which reads earlier at FF there than here.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min -10 [get_ports scan_in*]

# Repair the last setup, hold, slew and load misses with scan_en free, routing each change
# Hold is repaired to 14 ps. The sign-off's extraction puts the clocks of the line buffer's advance and
# channel branches 7 to 8 ps further apart at FF than the flow's, and the scan links between them had
# +8.5 ps here against +0.4 ps there at the first sign-off.
unset_case_analysis [get_ports scan_en]
repair_routed_layout $rules M2 M7 14
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# Check the routes again
set reports $build/reports
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antenna.rpt

# Write the layout before the last extraction, which drops the router's patches
write_db $build/13_route_eco.odb
write_def $build/13_route_eco.def
write_verilog $build/13_route_eco.v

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

# Write the figures that CI judges
set summary [open $reports/route_summary.txt w]
foreach corner $corners {
    puts $summary [format "setup/%s %.1f" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "hold/%s %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $summary "router_violations $violations"
close $summary
puts "router violations: $violations"
