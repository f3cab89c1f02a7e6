# Hand-off views

# One corner is loaded in each session, because with several loaded the model of the fast corner
# takes the clock-to-output times of the slow one.
set ::clock_tree_built 1
source flow/dbf_top/setup.tcl
set corner [lindex $corners 0]
set views $build/views
file mkdir $views

# Read the final layout with constraints that leave the port drivers out
# The model would otherwise count the clock port's driving cell into every arc.
read_db $build/final/$top.odb
read_sdc $views/model.sdc
set_propagated_clock [all_clocks]

# Extract the routed layout and write its parasitics
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef -corner $corner $views/${top}_$corner.spef
report_clock_arrival

# Write the timing model at the slow and fast corners
if {$corner in {ss ff}} {
    write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib
}

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
