source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir libraries.tcl]

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)

if {$view eq "lef"} {
  read_db $::env(VIEWS_DATABASE)
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# one corner a session
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner [string tolower $::env(VIEWS_CORNER)]
foreach library [corner_libraries $platform_dir [string toupper $corner]] {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)

# the parasitics go in before the constraints, so that the port budgets
# count from the mean clock arrival on extracted wires
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_constraints

switch $view {
  sdc {
    write_sdc -digits 4 $views_dir/${design}_$::env(VIEWS_MODE).sdc
  }
  liberty {
    write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

    # figures for the integration notes
    set lines [list [format "%s: setup wns %.1f ps, hold wns %.1f ps" $corner \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]]
    foreach clock {clk srv_clk} {
      lappend lines [format "%s: %s mean clock arrival at the registers %.1f ps" $corner $clock [mean_clock_arrival $clock]]
    }
    set channel [open $reports_dir/${design}_$corner.rpt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
  }
  default {
    error "unknown view $view"
  }
}
