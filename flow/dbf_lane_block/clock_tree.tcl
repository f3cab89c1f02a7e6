# Lane block clock tree

source flow/dbf_lane_block/setup.tcl
open_stage 9_detail_place

# Estimate clock wires as M5
set_wire_rc -clock -layer M5

# Build the tree from the clock pin, in SLVT
# The top clocks the block early by this tree's insertion, so the tree is kept shallow and fast.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -max_skew 15 -max_slew 40 -no_timing

# Time the tree, with port budgets taken from its mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrival

# Repair slew and load, then setup
repair_design -case_ports
set_opt_config -area_per_period 20
repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 10 -setup_margin 0

# Repair hold with scan_en free, so that the shift paths into SI are repaired as well
# The margin covers the 4 to 6 ps by which hold inside a block reads worse in flat timing.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrival
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $reports/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $reports/clock_tree_hold.rpt
foreach corner $corners {
    puts [format "corner %s: setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max
report_tns -min
report_design_area

write_db $build/10_clock_tree.odb
