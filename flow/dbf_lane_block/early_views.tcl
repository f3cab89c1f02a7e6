# Early lane views

# These views come from the detailed placement (9_detail_place.odb), with wires estimated from the
# placement and an ideal clock. They let the top start, but carry no clock tree and so no internal
# insertion. The routed block's views replace them.
source flow/dbf_lane_block/setup.tcl
source flow/dbf_lane_block/abstract.tcl
set corner [lindex $corners 0]
set views $build/views_placed
file mkdir $views

# Read the placed layout and the constraints without port drivers
read_db $build/9_detail_place.odb
read_sdc $views/model.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Write the timing model of this corner
write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib
puts "views: wrote $views/${top}_$corner.lib from 9_detail_place"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
    write_lane_abstract $views/$top.lef
}
