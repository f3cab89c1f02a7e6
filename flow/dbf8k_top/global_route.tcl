# Global routing of the 8K120 top

set ::clock_tree_built 1
source flow/dbf8k_top/setup.tcl
open_stage 10_clock_tree
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Keep a share of each layer free for the detailed router
# M2 and M3 keep the most, because the cell pins are reached from them. Over the lane blocks only M6
# and M7 are free, because the blocks' own obstructions cover M1 to M5.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05

# Route and report congestion
set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_clock_arrival
repair_design -case_ports

# Repair setup with 10 ps of margin for detailed routing, then hold with scan_en free
repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 10 -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

# Legalize what the repairs added and route it
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $reports/global_route_hold.rpt
foreach corner $corners {
    puts [format "corner %s: setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max
report_tns -min
report_design_area

# Record the overflow
# global_route stops with an error where tracks run short, so a route that got here has none. The
# tracks over the share kept free for the detailed router are counted from the congestion report.
set reserve_overflow 0
if {[file exists $reports/congestion.rpt]} {
    set file [open $reports/congestion.rpt]
    foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $file]] {
        incr reserve_overflow $tracks
    }
    close $file
}
puts "overflow 0, $reserve_overflow tracks into the routing reserve"
set file [open $reports/global_route.txt w]
puts $file "overflow 0"
puts $file "reserve_overflow $reserve_overflow"
close $file

write_db $build/11_global_route.odb
