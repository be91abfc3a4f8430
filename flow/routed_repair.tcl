source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco.tcl]

load_stage 5_2_route
keep_port_buffers
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints

set route_args [list \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports_dir/5_3_repair_drc.rpt \
  -verbose 1]
routed_repair $route_args
limit_slvt
check_placement

# swaps on the ends still short
# The routed repair leaves a few ends of the lane's arithmetic short. The
# swaps of eco.tcl take them to the margin on the extracted wires, and only
# the resized cells are legalized and their nets routed again.
extract_for_timing 5_3_repair
swap_cells $::env(ROUTE_SWAP_MARGIN) $::env(HOLD_SLACK_MARGIN)
eco_reroute $route_args
check_placement

# the database goes out before extraction, which drops the router's patches
save_stage 5_3_repair
extract_for_timing 5_3_repair
report_stage 5_3_repair
