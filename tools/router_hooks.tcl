# the router's own settings, at the hook points of flow/setup.tcl

# Rounds of repair on extracted wires, each routed and extracted again, and
# kept only where they gain.
proc routed_repair {route_args} {
  global platform_dir
  repair_routed_timing \
    -setup_margin 5 \
    -hold_margin 2 \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args $route_args
}
