# Repair on the routed layout by laypnr's repair_routed_timing: each round
# repairs on the session's extraction, routes the changed nets in detail,
# extracts them again and is undone if it lost more than it gained. The
# layout script sets the margins, the extraction options and the layers.
repair_routed_timing -rounds $routed_repair_rounds \
  -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args $extraction_options \
  -route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]]
