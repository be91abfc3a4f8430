source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco.tcl]

set name $::env(B0_NAME)
set start $::env(B0_START)
set start_stem [file rootname $start]
set margin $::env(B0_SETUP_MARGIN)

# start database at the B0 period
# Its own SPEF is read rather than a new extraction, which would drop the
# router's patches from the database in memory.
read_timing_views
read_db $start
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
set ::CLK_PERIOD $::env(B0_PERIOD)
read_constraints
read_spef $start_stem.spef
set block [ord::get_db_block]

# clock tree held
# The tree is frozen, so its nets and their drivers are set dont_touch.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

proc setup_figures {} {
  set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [llength $failing]
}
proc fast_hold {} {
  set worst [find_timing_paths -path_delay min -corner fast -group_path_count 1]
  get_property [lindex $worst 0] slack
}

set report [open $reports_dir/$name.rpt w]
set start_mix [vt_mix]
lassign [setup_figures] wns tns ends
set line [format "%s before, at %s ps: setup wns %.1f ps, tns %.2f ns, %d failing ends; hold at FF %.1f ps" \
  $name $::CLK_PERIOD $wns $tns $ends [fast_hold]]
puts $report $line
puts $line

set finished ""
if {$wns >= 0.0} {
  set finished "setup met at the start of $name"
} elseif {[info exists ::env(B0_PREVIOUS_REPORT)] && [file exists $::env(B0_PREVIOUS_REPORT)]} {
  set previous [open $::env(B0_PREVIOUS_REPORT)]
  if {[regexp -line {^rounds end: (.*)$} [read $previous] -> reason]} {
    set finished $reason
  }
  close $previous
}

# a finished sequence passes its database through unchanged
if {$finished ne ""} {
  save_stage $name
  write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/$name.v
  file copy -force $start_stem.spef $results_dir/$name.spef
  puts $report "rounds end: $finished"
  puts $report "$name: $start_mix"
  close $report
  puts "rounds end: $finished"
  exit
}
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/$name.start.v

# swaps on failing paths
# repair_timing on the extracted A0 database changed three cells and gained
# 0.1 ps, so the rounds swap cells themselves. Each end short of the margin
# has its worst path walked, the capturing flip-flop first and then the
# stages by falling delay. A swap is kept only if it speeds the end, loses no
# worst or total setup slack and takes no pin of the cell below the hold
# margin. The walk stops once the end meets the margin, which keeps the
# changed cells few.
set slvt_total 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    incr slvt_total
    if {$vt eq "SL"} {
      incr slvt_count
    }
  }
}
set slvt_limit [expr {int($::env(SLVT_CAP) * $slvt_total)}]

# drive sizes of each cell family and Vt, without the barred xp and x1p sizes
# A delay cell on a late path may become a buffer where hold allows it.
set families [dict create]
foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
  set cell [get_name $lib_cell]
  if {[regexp {^(.*?)x(\d+)(?:p(\d+))?_ASAP7_75t_(R|L|SL)$} $cell -> stem whole fraction vt] && ![string match *xp* $cell] && ![string match *x1p* $cell]} {
    dict set families ${stem}_$vt $cell [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
  }
}

proc vt_options {cell} {
  global slvt_count slvt_limit
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem vt]} {
    return {}
  }
  set options [expr {$vt eq "R" ? [list ${stem}SL ${stem}L] : [list ${stem}SL]}]
  if {$slvt_count >= $slvt_limit} {
    set options [lsearch -all -inline -not $options *_SL]
  }
  return $options
}
proc size_options {cell} {
  global families
  if {[regexp {^HB\dxp67_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    set sizes [dict get $families BUF_$vt]
    return [lmap entry [lsort -real -index 1 [lmap {other drive} $sizes {list $other $drive}]] {lindex $entry 0}]
  }
  if {![regexp {^(.*?)x\d+(?:p\d+)?_ASAP7_75t_(R|L|SL)$} $cell -> stem vt] || ![dict exists $families ${stem}_$vt $cell]} {
    return {}
  }
  set sizes [dict get $families ${stem}_$vt]
  set drive [dict get $sizes $cell]
  set larger {}
  dict for {other other_drive} $sizes {
    if {$other_drive > $drive} {
      lappend larger [list $other $other_drive]
    }
  }
  lmap entry [lsort -real -index 1 $larger] {lindex $entry 0}
}

proc editable {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
    return 0
  }
  expr {![regexp {^(ICG|TAPCELL|FILLER)} [get_property $inst ref_name]]}
}
proc path_stages {path_end} {
  set stages {}
  set previous 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [get_property $pin instance] ne ""} {
      lappend stages [list [get_property $pin instance] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  set order [lmap stage [lsort -real -decreasing -index 1 $stages] {lindex $stage 0}]
  set end_inst [get_property [get_property $path_end endpoint] instance]
  if {$end_inst ne ""} {
    set order [linsert $order 0 $end_inst]
  }
  return $order
}
proc try_cell {inst cell end_pin} {
  set old_cell [get_property $inst ref_name]
  set total_before [sta::total_negative_slack_cmd max]
  set worst_before [sta::worst_slack_cmd max]
  set end_before [get_property $end_pin slack_max]
  set pins [get_pins -of_objects $inst]
  set holds_before [lmap pin $pins {get_property $pin slack_min}]
  replace_cell $inst [lindex [get_lib_cells */$cell] 0]
  set kept [expr {[get_property $end_pin slack_max] > $end_before + 0.05 \
    && [sta::total_negative_slack_cmd max] >= $total_before \
    && [sta::worst_slack_cmd max] >= $worst_before}]
  foreach pin $pins hold_before $holds_before {
    set hold [get_property $pin slack_min]
    set floor [expr {$hold_before eq "" ? $::env(B0_HOLD_MARGIN) : min($::env(B0_HOLD_MARGIN), $hold_before - 0.05)}]
    if {$hold ne "" && $hold < $floor} {
      set kept 0
    }
  }
  if {!$kept} {
    replace_cell $inst [lindex [get_lib_cells */$old_cell] 0]
  }
  return $kept
}
proc swap_pass {kind margin} {
  global slvt_count
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set end_pin [get_property $path_end endpoint]
    set path [lindex [find_timing_paths -to $end_pin -path_delay max -group_path_count 1] 0]
    if {[get_property $path slack] >= $margin} {
      continue
    }
    foreach inst [path_stages $path] {
      if {![editable $inst]} {
        continue
      }
      set cell [get_property $inst ref_name]
      foreach option [${kind}_options $cell] {
        if {[try_cell $inst $option $end_pin]} {
          if {[string match *_SL $option] && ![string match *_SL $cell]} {
            incr slvt_count
          }
          incr swapped
          break
        }
      }
      if {[get_property $end_pin slack_max] >= $margin} {
        break
      }
    }
  }
  lassign [setup_figures] wns tns ends
  puts [format "swaps: %s pass, %d cells, setup wns %.1f ps, tns %.2f ns, %d failing ends" $kind $swapped $wns $tns $ends]
}

# Vt swaps keep the footprint and pins, so they need no new wires and go in
# before the snapshot of the placement.
swap_pass vt $margin

# sizes, then Vt on what the sizes left
eco_snapshot
swap_pass size $margin
swap_pass vt $margin
limit_slvt

# changed cells legalized around the others and their nets routed again
set route_args [list \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports_dir/${name}_drc.rpt \
  -verbose 1]
eco_reroute $route_args
check_placement
save_stage $name
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/$name.v
extract_for_timing $name

# hold at the fast corner on the new extraction
set hold [fast_hold]
puts [format "%s: hold at FF %.1f ps after the swaps" $name $hold]
if {$hold < 0.0 && [pad_hold 0.0] > 0} {
  eco_reroute $route_args
  check_placement
  save_stage $name
  write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/$name.v
  extract_for_timing $name
}

lassign [setup_figures] new_wns new_tns new_ends
set line [format "%s after, at %s ps: setup wns %.1f ps, tns %.2f ns, %d failing ends; hold at FF %.1f ps" \
  $name $::CLK_PERIOD $new_wns $new_tns $new_ends [fast_hold]]
puts $report $line
puts $line

# a round that gains nothing is dropped, and the rounds end
# A gain under 0.1 ps of worst slack and 5% of total negative slack counts
# as nothing, so that late rounds do not change cells for noise.
if {$new_wns < $wns + 0.1 && $new_tns < 0.95 * $tns} {
  foreach extension {odb def spef} {
    file copy -force $start_stem.$extension $results_dir/$name.$extension
  }
  file rename -force $results_dir/$name.start.v $results_dir/$name.v
  puts $report "$name: no gain, so the start database stands"
  puts $report "rounds end: round $name gained nothing"
  puts $report "$name: $start_mix"
} else {
  file delete $results_dir/$name.start.v
  if {$new_wns >= 0.0} {
    puts $report "rounds end: setup met in round $name"
  }
  puts $report "$name: [vt_mix]"
}
close $report
