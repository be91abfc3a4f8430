source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir libraries.tcl]

# Each SRAM's clock arrival against the worst setup slack of its reads (paths
# from the macro) and of its inputs (paths into it), at the slow corner alone
# as sign-off times it, on a saved stage's extraction. An earlier macro clock
# gives its reads what it takes from its inputs, so half the difference is
# what balancing that one branch could give both sides.
set stage $::env(STAGE)
foreach library [corner_libraries $platform_dir SS] {
  read_liberty $library
}
read_db $results_dir/$stage.odb
read_spef $results_dir/$stage.spef
set ::clock_tree_built 1
read_constraints

proc worst_end {args} {
  set ends [find_timing_paths -path_delay max {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  return [lindex $ends 0]
}

set rows {}
set macro_names {}
foreach master $macro_masters {
  foreach inst [get_cells -filter "ref_name == $master"] {
    set name [get_full_name $inst]
    lappend macro_names $name
    set clock_pin [get_pins $name/clk]
    set arrival [get_property $clock_pin arrival_max_rise]
    set read [worst_end -from $inst]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set write [worst_end -to $inputs]
    if {$read eq {} || $write eq {}} {
      error "macro $name: no timed read or input path"
    }
    set read_slack [expr {[$read slack] * 1e12}]
    set write_slack [expr {[$write slack] * 1e12}]
    set capture [expr {[$read target_clk_delay] * 1e12}]
    lappend rows [list $name $master $arrival $capture $read_slack $write_slack \
      [expr {($write_slack - $read_slack) / 2.0}]]
  }
}

set channel [open $reports_dir/${stage}_macro_clock.txt w]
set header [format "%-52s %-17s %9s %9s %9s %9s %9s" macro master clk_ps capt_ps read_ps input_ps shift_ps]
puts $channel $header
puts $header
foreach row [lsort -real -index 4 $rows] {
  set line [format "%-52s %-17s %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
  puts $channel $line
  puts $line
}

# the failing ends, split by whether their worst path starts at a macro
set macro_ends 0
set other_ends 0
set worst_other 1e30
set worst_other_end ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [[$path_end startpoint] instance]]
  if {[lsearch -exact $macro_names $start] >= 0} {
    incr macro_ends
  } else {
    incr other_ends
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < $worst_other} {
      set worst_other $slack
      set worst_other_end [get_full_name [$path_end pin]]
    }
  }
}
set line [format "failing ends: %d from macro reads, %d others" $macro_ends $other_ends]
if {$other_ends > 0} {
  append line [format ", the worst other %.1f ps at %s" $worst_other $worst_other_end]
}
puts $channel $line
puts $line
close $channel
