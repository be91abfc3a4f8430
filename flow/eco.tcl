# edits on a routed database
# eco_snapshot goes before the edits and eco_reroute after them. Only new
# and resized cells are legalized, and only nets whose pins changed lose
# their wires and are routed again.
proc eco_snapshot {} {
  global eco_masters eco_pins
  array unset eco_masters
  array unset eco_pins
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set eco_masters([$inst getName]) [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set eco_pins([$net getName]) [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  global_route -start_incremental
}

proc eco_reroute {route_args} {
  global eco_masters eco_pins
  set block [ord::get_db_block]

  # legalize new and resized cells around the others
  set locked {}
  set changed_insts 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists eco_masters($name)] && $eco_masters($name) eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed_insts
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of changed nets
  set changed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set name [$net getName]
    set resized 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[info exists eco_masters($inst_name)] && $eco_masters($inst_name) ne [[[$iterm getInst] getMaster] getName]} {
        set resized 1
        break
      }
    }
    if {![info exists eco_pins($name)] || $eco_pins($name) ne $pins || $resized} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed_nets
    }
  }
  puts "eco: $changed_insts cells new or resized, $changed_nets nets to route again"
  global_route -end_incremental
  detailed_route {*}$route_args
}

# delay cells in front of endpoints that miss hold
# Repair on a routed database times with estimates rather than extraction,
# so the few endpoints that extraction shows short get delay cells of their
# own, about one for each 25 ps missing. It returns the count of endpoints.
proc pad_hold {margin} {
  global pad_index
  if {![info exists pad_index]} {
    set pad_index 0
  }
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set missing [expr {$margin - [get_property $path_end slack]}]
    if {![dict exists $ends $pin] || [dict get $ends $pin] < $missing} {
      dict set ends $pin $missing
    }
  }
  if {[dict size $ends] == 0} {
    return 0
  }
  eco_snapshot
  dict for {pin missing} $ends {
    set cells [expr {int(ceil($missing / 25.0))}]
    for {set cell 0} {$cell < $cells} {incr cell} {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $pin] \
        -buffer_name hold_pad_$pad_index -net_name hold_pad_net_$pad_index
      incr pad_index
    }
  }
  puts "eco: [dict size $ends] endpoints short of hold, $pad_index delay cells so far"
  return [dict size $ends]
}

# setup: worst and total slack, failing ends; hold at the fast corner
proc setup_figures {} {
  set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [llength $failing]
}
proc fast_hold {} {
  set worst [find_timing_paths -path_delay min -corner fast -group_path_count 1]
  get_property [lindex $worst 0] slack
}

# swaps on failing paths
# Each end short of the margin has its worst path walked, the capturing
# flip-flop first and then the stages by falling delay. A swap is kept only
# if it speeds the end, loses no worst or total setup slack and takes no pin
# of the cell below the hold margin. The walk stops once the end meets the
# margin, which keeps the changed cells few.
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
  global swap_hold_margin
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
    set floor [expr {$hold_before eq "" ? $swap_hold_margin : min($swap_hold_margin, $hold_before - 0.05)}]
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
# before the snapshot of the placement; sizes follow, then Vt again on what
# the sizes left. The caller routes the changed nets with eco_reroute.
proc swap_cells {margin hold_margin} {
  global slvt_count slvt_limit families swap_hold_margin
  set swap_hold_margin $hold_margin
  set block [ord::get_db_block]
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

  swap_pass vt $margin
  eco_snapshot
  swap_pass size $margin
  swap_pass vt $margin
  limit_slvt
}
