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
