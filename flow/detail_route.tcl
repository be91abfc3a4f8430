source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco.tcl]

load_stage 5_1_grt
set_routing_layers -signal M2-M7 -clock M4-M7

set route_args [list \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports_dir/5_2_route_drc.rpt \
  -verbose 1]
detailed_route {*}$route_args

# the database goes out before extraction, which drops the router's patches
save_stage 5_2_route

# hold on extracted wires
# Hold is repaired on global routes with a margin that covers the change from
# estimated to extracted wires, so the routed design should meet it. An end
# that still misses gets delay cells, and only the nets that these touch are
# routed again.
set ::clock_tree_built 1
read_constraints
extract_for_timing 5_2_route
report_stage 5_2_route
if {[pad_hold 0.0] > 0} {
  eco_reroute $route_args
  check_placement
  save_stage 5_2_route
  extract_for_timing 5_2_route
  report_stage 5_2_route_eco
}
