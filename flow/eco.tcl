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
