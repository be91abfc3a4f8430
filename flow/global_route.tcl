source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts
keep_port_buffers
set ::clock_tree_built 1
read_constraints

# signals on M2 to M7 (M1 holds the cells' pins), the tree from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose

# repair on routed wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN)
limit_slvt $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt
