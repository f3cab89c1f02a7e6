# Lane block hand-off views

# One corner is loaded in each session, because with several loaded the model of the fast corner
# takes the clock-to-output times of the slow one.
set ::clock_tree_built 1
source flow/dbf_lane_block/setup.tcl
source flow/dbf_lane_block/abstract.tcl
set corner [lindex $corners 0]
set views $build/views
file mkdir $views

# Read the final layout, extract it and read the constraints without port drivers
read_db $build/final/$top.odb
source $platform/setRC.tcl
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $views/model.sdc
set_propagated_clock [all_clocks]

# Give the clock pin the transition of its gate at the top
# The constraints have no driving cell here, so without this the clock pin would switch in no time.
# The values are the output slew of the top's lane clock gate (ICGx1) at the block's pin and wire load,
# with 40 ps at the gate's input, the worst of the six lanes (make lane-budgets on the top's placed layout).
# They follow the pin capacitance of the block's tree root (1.04 fF at SS), so measure them again
# after the tree changes.
set clock_transition {ss 28.9 ff 13.1 tt 18.6}
set_input_transition [dict get $clock_transition $corner] [get_ports core_clk]

# Record the internal clock insertion of this corner
with_output_to_variable arrival report_clock_arrival
puts -nonewline $arrival
set channel [open $views/clock_insertion_$corner.txt w]
puts -nonewline $channel $arrival
close $channel

# Write the timing model of this corner
# Each view is written beside its old copy and then renamed, because the top reads this folder.
write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib.new
file rename -force $views/${top}_$corner.lib.new $views/${top}_$corner.lib
puts "views: wrote $views/${top}_$corner.lib from final/$top.odb"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
    write_lane_abstract $views/$top.lef.new
    file rename -force $views/$top.lef.new $views/$top.lef
}
