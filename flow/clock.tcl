source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM clock pins wait for the register tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops around them. Their pins are taken off the clock net now
# and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# tree
# LVT buffers for a short insertion delay. The lanes' clock gates get trees
# of their own below them, balanced against the free-running branches, and
# the serving flops behind the test clock mux are balanced on clk's tree, as
# they shift on it; srv_clk reaches the mux by a short tree of its own.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# macros onto the register tree
# Each macro gets a buffer of its own at the foot of its pin channel, first
# fed from the net above the nearest leaf buffer. North macros have their
# clock pins at the far end, 84 um from the rows, so the buffer is then
# moved up the tree to the net whose arrival, plus that buffer and wire,
# comes nearest the mean arrival at the flops.
proc clock_leaf_buffers {root} {
  set buffers {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set flops 0
      foreach load [[$output getNet] getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
          incr flops
        }
      }
      if {$flops > 0} {
        lappend buffers $inst
      }
      lappend nets [$output getNet]
    }
  }
  return $buffers
}
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  if {![info exists leaf_buffers($root)]} {
    set leaf_buffers($root) [clock_leaf_buffers $root]
  }
  set macro [$iterm getInst]
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found x y
  if {[$box yMin] > [[$block getCoreArea] yMin]} {
    set foot [expr {[$box yMin] - 3000}]
  } else {
    set foot [expr {[$box yMax] + 3000}]
  }
  set nearest ""
  set nearest_distance 1e30
  foreach buffer $leaf_buffers($root) {
    set location [$buffer getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $foot)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set index [llength $macro_buffers]
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $foot
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $iterm]
}
global_connect
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set arrivals {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend arrivals [arrival [$inst findITerm CLK]]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach entry $macro_buffers {
  lassign $entry buffer iterm
  set input [$buffer findITerm A]
  set overhead [expr {[arrival $iterm] - [arrival $input]}]
  set feed [$input getNet]
  set best $feed
  set best_error [expr {abs([arrival $input] + $overhead - $mean)}]
  while {[set driver [tree_driver $feed]] ne ""} {
    set feed [[$driver findITerm A] getNet]
    set error [expr {abs([arrival [$driver findITerm A]] + $overhead - $mean)}]
    if {$error < $best_error} {
      set best $feed
      set best_error $error
    }
  }
  if {$best ne [$input getNet]} {
    $input disconnect
    $input connect $best
  }
  $buffer setDoNotTouch 1
}
estimate_parasitics -placement
set macro_arrivals [lmap entry $macro_buffers {arrival [lindex $entry 1]}]
puts [format "clock: %d macros on the register tree, arrival %.1f to %.1f ps against a mean of %.1f ps at the flops" \
  [llength $macro_buffers] [lindex [lsort -real $macro_arrivals] 0] [lindex [lsort -real $macro_arrivals] end] $mean]
repair_clock_nets
report_clock_skew

# repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
limit_slvt
detailed_placement
check_placement

report_stage 4_cts
save_stage 4_cts
