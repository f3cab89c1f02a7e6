# Layout hooks: commands of laypnr that the layout scripts of both parts call through a procedure
# The layout scripts keep to OpenROAD's commands; each procedure here names the laypnr command behind it
# and the OpenROAD steps that stand for it under another layout tool.

# Route some nets only on a range of layers, such as "M6-M7"
# set_net_routing is a command of laypnr. Under OpenROAD the same limit is the net's own layer range
# for global routing, set on the database net before global_route.
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Repair setup, hold, slew and load on the routed layout, extracting and routing each change
# repair_routed_timing is a command of laypnr. Under OpenROAD the same round is repair_timing between
# global_route -start_incremental and -end_incremental, then detailed_route.
proc repair_routed_layout {rules bottom top hold_margin} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -repair_args {-skip_pin_swap -skip_gate_cloning} \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
