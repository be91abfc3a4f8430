source [file join [file dirname [info script]] setup.tcl]

# slack of a saved stage at another main period, for the B0 figures
load_stage $::env(STAGE)
set ::CLK_PERIOD $::env(REPORT_PERIOD)
if {[string match *_cts* $::env(STAGE)] || [string match *grt* $::env(STAGE)]} {
  set ::clock_tree_built 1
}
read_constraints
if {[string match *grt* $::env(STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts [format "%s at %s ps: setup wns %.1f ps, tns %.1f ns" $::env(STAGE) $::env(REPORT_PERIOD) \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
