source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
keep_port_buffers
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM clock gates wait for the register tree
# Each macro's clock comes from a clock gate of its own. The tree builder
# would give those a tree of their own, clocked well ahead of the flops
# around them, so the gates' clock pins are taken off the clock net now and
# hung on the register tree once it is built. The gates drive up to 84 um of
# wire to a north macro's pin, so they take the strongest gate of the kit.
set macro_clocks {}
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "macro [$inst getName] has no clock gate"
  }
  $gate swapMaster $gate_master
  set iterm [$gate findITerm CLK]
  lappend macro_clocks [list $iterm [$iterm getNet] [$inst findITerm clk]]
  $iterm disconnect
}

# register clock gates in SLVT, as the tree's buffers
set register_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set swapped_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R"} {
    $inst swapMaster $register_gate_master
    incr swapped_gates
  }
}
puts "clock gates: $swapped_gates in SLVT"

# tree
# SLVT buffers for a short insertion delay. The 5% derate on the branches
# that two registers do not share, and the spread between branches, grow
# with it: with LVT buffers and RVT gates the latency ran from 288 to 324 ps
# and the lane's worst paths lost up to 47 ps to skew, in SLVT from 262 to
# 281 ps. The tree's cells count against the SLVT cap. The lanes' clock
# gates get trees of their own below them, balanced against the
# free-running branches, and the serving flops behind the test clock mux are
# balanced on clk's tree, as they shift on it; srv_clk reaches the mux by a
# short tree of its own.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# macro clock gates onto the register tree
# Each gate is placed at the foot of its macro's pin channel, first fed from
# the net above the nearest leaf buffer. North macros have their clock pins
# at the far end, 84 um from the rows, so the gate is then moved up the tree
# to the net whose arrival, plus that gate and wire, comes nearest the mean
# arrival at the flops.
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
set macro_gates {}
foreach entry $macro_clocks {
  lassign $entry gate_clock root macro_clock
  if {![info exists leaf_buffers($root)]} {
    set leaf_buffers($root) [clock_leaf_buffers $root]
  }
  set macro [$macro_clock getInst]
  set box [$macro getBBox]
  lassign [$macro_clock getAvgXY] found x y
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
  set gate [$gate_clock getInst]
  $gate_clock connect [[$nearest findITerm A] getNet]
  $gate setLocation $x $foot
  $gate setPlacementStatus PLACED
  [$macro_clock getNet] setSigType CLOCK
  lappend macro_gates [list $gate $macro_clock]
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
foreach entry $macro_gates {
  lassign $entry gate iterm
  set input [$gate findITerm CLK]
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
  $gate setDoNotTouch 1
}
estimate_parasitics -placement

# useful skew at the macros
# Writes into a macro come from across the core, while its reads often
# leave with time to spare. A macro whose write side is tighter by more than
# 45 ps gets one clock buffer in front of its gate, which clocks it about 20
# to 45 ps later; below that gap the buffer could leave the read side worse
# than the write side was. Only one: the estimates here miss the long read
# wires to the answer stage by up to 200 ps, and a trial that chained
# buffers up to a 50 ps target reached 90 ps, which made those reads the
# worst paths at global route. The write side includes the gate's own
# enable check.
proc worst_slack {paths} {
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set skewed 0
foreach entry $macro_gates {
  lassign $entry gate iterm
  set write_pins [list [sta::db_to_sta_pin [$gate findITerm ENA]]]
  set read_pins {}
  foreach macro_pin [[$iterm getInst] getITerms] {
    set name [[$macro_pin getMTerm] getName]
    if {[string match *_in* $name] && [$macro_pin getNet] ne "NULL"} {
      lappend write_pins [sta::db_to_sta_pin $macro_pin]
    } elseif {[string match rd_out* $name] && [$macro_pin getNet] ne "NULL"} {
      lappend read_pins [sta::db_to_sta_pin $macro_pin]
    }
  }
  set macro [[$iterm getInst] getName]
  set write [worst_slack [find_timing_paths -to $write_pins -path_delay max -group_path_count 1]]
  set read [worst_slack [find_timing_paths -through $read_pins -path_delay max -group_path_count 1]]
  if {$read - $write <= 45.0} {
    continue
  }
  $gate setDoNotTouch 0
  set clock_pin [$gate findITerm CLK]
  set buffer [odb::dbInst_create $block $delay_master "macro_clock_delay_$skewed"]
  set net [odb::dbNet_create $block "macro_clock_delayed_$skewed"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $gate setDoNotTouch 1
  incr skewed
  puts [format "skew: %s write %.1f ps, read %.1f ps, one buffer" $macro $write $read]
}
puts "skew: $skewed macros clocked later"
detailed_placement
estimate_parasitics -placement

# useful skew at the register clock gates
# Where the paths into a gate's registers, or its enable, miss and those out
# of its registers have over 30 ps more slack, one buffer in front of the
# gate clocks them about 20 ps later. The worst such gates hold the lane's
# x_level sums and the decision output's entries, whose launching registers
# sit behind gates that the tree clocks later. The gap is smaller than the
# macros' since both sides are register paths, which the estimates here
# foretell better than the macros' long read wires.
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $inst
      } elseif {[regexp {^BUF} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}
set gate_skews {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate isDoNotTouch]} {
    continue
  }
  set registers [gate_registers $gate]
  if {[llength $registers] == 0} {
    continue
  }
  set data_pins [list [sta::db_to_sta_pin [$gate findITerm ENA]]]
  set clock_pins {}
  foreach register $registers {
    lappend data_pins [sta::db_to_sta_pin [$register findITerm D]]
    lappend clock_pins [sta::db_to_sta_pin [$register findITerm CLK]]
  }
  set into [worst_slack [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]]
  set out [worst_slack [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1]]
  if {$into < 0.0 && $out - $into > 30.0} {
    lappend gate_skews [list $gate $into $out [llength $registers]]
  }
}
set gate_skewed 0
foreach entry $gate_skews {
  lassign $entry gate into out count
  set clock_pin [$gate findITerm CLK]
  set buffer [odb::dbInst_create $block $delay_master "gate_clock_delay_$gate_skewed"]
  set net [odb::dbNet_create $block "gate_clock_delayed_$gate_skewed"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $gate setDoNotTouch 1
  incr gate_skewed
  puts [format "skew: %s into %.1f ps, out %.1f ps, %d registers, one buffer" [$gate getName] $into $out $count]
}
puts "skew: $gate_skewed register clock gates clocked later"
detailed_placement
estimate_parasitics -placement
set macro_arrivals [lmap entry $macro_gates {arrival [lindex $entry 1]}]
puts [format "clock: %d macros on the register tree, arrival %.1f to %.1f ps against a mean of %.1f ps at the flops" \
  [llength $macro_gates] [lindex [lsort -real $macro_arrivals] 0] [lindex [lsort -real $macro_arrivals] end] $mean]

# No clock-net repair follows the tree. It once buffered a 136 um trunk that
# the tree builder had balanced with one RVT buffer, and a quarter of the
# tree came 67 ps late (-89.2 ps at this stage, against +3.8 ps without it
# on the same placement).
report_clock_skew

# repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
limit_slvt $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement

report_stage 4_cts
save_stage 4_cts
