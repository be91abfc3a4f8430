source [file join [file dirname [info script]] setup.tcl]

# slack of a saved stage at another main period, for the B0 figures
set stage $::env(STAGE)
load_stage $stage
set ::CLK_PERIOD $::env(REPORT_PERIOD)
if {![string match 3_place* $stage]} {
  set ::clock_tree_built 1
}
read_constraints
if {[file exists $results_dir/$stage.spef]} {
  read_spef $results_dir/$stage.spef
} elseif {[string match *grt* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
puts [format "%s at %s ps: setup wns %.1f ps, tns %.1f ns, %d failing ends" $stage $::env(REPORT_PERIOD) \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [llength $failing]]
