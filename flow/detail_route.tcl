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

# hold on extracted wires
# The tree's arrivals after routing differ from the estimate by tens of ps,
# which shows mostly at hold on port paths, since those count from the mean
# arrival. The few endpoints that fall short get delay cells, and the nets
# that change are routed again, up to three rounds. Setup is left as routed.
set ::clock_tree_built 1
read_constraints
for {set round 0} {$round < 3} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  report_stage 5_2_route_round_$round
  if {[pad_hold [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]] == 0} {
    break
  }
  eco_reroute $route_args
  check_placement
}

save_stage 5_2_route
