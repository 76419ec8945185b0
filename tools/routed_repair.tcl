# Routed hold repair

# Repair hold on the extracted layout, route the changes and extract again
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args $extract_options -route_args $route_options
