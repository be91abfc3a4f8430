# the router's own settings, at the hook points of flow/setup.tcl

# Estimates from the extraction rules, so that placement and global routing
# foretell the extracted wires; the layer values set before stay for the
# grid analysis.
proc wire_values_read {} {
  global platform_dir
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}

# Rounds of repair on extracted wires, each routed and extracted again, and
# kept where they gain at all: a round with a small gain was undone by
# default, and three rounds took the routed figure from -21.4 to -19.8 ps.
proc routed_repair {route_args} {
  global platform_dir
  repair_routed_timing \
    -setup_margin 5 \
    -hold_margin 2 \
    -all_gains \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args $route_args
}

proc constraints_read {} {
  set_opt_config -area_per_period 20
}
