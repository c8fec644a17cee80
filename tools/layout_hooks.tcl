# Layout tool options

# Bound the skew that the tree builder may spend on timing
proc clock_tree_options {max_skew} {
    return [list -max_skew $max_skew]
}

# Keep global routes on the tracks
proc global_route_options {} {
    return [list -keep_to_tracks]
}

# Buffer port nets that case analysis holds still, such as the scan enable
proc repair_design_options {} {
    return [list -case_ports]
}

# Check the routed wires for opens and loose ends
proc check_routed_wiring {} {
    check_wiring
}

# Repair setup on extracted wires, routing and extracting each round again
proc repair_routed_setup {setup_margin rules_file} {
    repair_routed_timing -setup_margin $setup_margin -skip_hold -extract_args [list -ext_model_file $rules_file]
}

# Repair slew and load on extracted wires in one more round
# More design repair options, such as a slew margin, may follow the rules file.
proc repair_routed_limits {rules_file {design_args {}}} {
    repair_routed_timing -rounds 1 -skip_hold -design_args [concat [repair_design_options] $design_args] \
        -extract_args [list -ext_model_file $rules_file]
}

# Mend what markers the router left and return how many remain
proc mend_route_markers {} {
    return [finish_route]
}

# Keep nets to the routing layers up to a given one, in global and detailed routing
proc keep_nets_below {nets top_layer} {
    set_net_routing -layers met1-$top_layer [lmap net $nets {$net getName}]
}

# Repair limits and hold on extracted wires, routing and extracting each round again
# Late nets are not moved to other layers, so that the layers that an ECO keeps stay as they are.
proc repair_routed_keep_layers {rules_file hold_margin rounds} {
    repair_routed_timing -rounds $rounds -skip_layers -hold_margin $hold_margin -design_args [repair_design_options] \
        -extract_args [list -ext_model_file $rules_file]
}

# Balance the clock trees again on extracted wires, routing each round again
proc balance_routed_clocks {rules_file max_skew} {
    repair_clock_tree -no_timing -max_skew $max_skew -rounds 4 -more_rounds -extract_args [list -ext_model_file $rules_file]
}

# Make the estimates foretell extraction with the given rules
proc estimate_like_extraction {rules_file} {
    set_extraction_rules_file $rules_file
}
