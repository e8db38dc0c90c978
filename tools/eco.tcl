# ECO repair on the routed database with laypnr's own command, sourced by
# flow/eco.tcl. Each round repairs on extracted parasitics, routes the
# touched nets again and extracts; a round that makes timing worse is undone.
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args $eco_route_layers
