# Routed repair hook of the 8K120 top

# Repair setup, hold, slew and load on the routed layout, extracting and routing each change
# repair_routed_timing is a command of laypnr. Under OpenROAD the same round is repair_timing between
# global_route -start_incremental and -end_incremental, then detailed_route.
proc repair_routed_layout {rules bottom top hold_margin} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -repair_args {-skip_pin_swap -skip_gate_cloning} \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
