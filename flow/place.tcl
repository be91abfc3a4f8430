source [file join [file dirname [info script]] setup.tcl]

load_stage 2_scan
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# port buffers
# Every switching port gets a buffer before global placement, so that the
# placer puts it by its pin and repair sizes it with the rest. The scan ports
# have no logic yet: their buffers come with the chains.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
keep_port_buffers scan_*

# port registers at their edges
# The registers within two cells of a re_, srv_ or dec_ port are held in a
# band along that port's edge, over the span of its pins, so that the port
# paths, which the budgets leave short, stay short and alike: 20 um deep at
# the west and east edges, and the centre gap's rows below the serving pins.
proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}
proc port_registers {bterm} {
  set net [$bterm getNet]
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$inst isBlock]} {
          continue
        }
        set input [$iterm isInputSignal]
        if {([$bterm getIoType] eq "INPUT") != $input} {
          continue
        }
        if {[is_register $inst]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other isInputSignal] != $input && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}
set core [$block getCoreArea]
set band_depth [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set gap_rows {}
foreach {prefix side} {re_t west srv_t north dec_t east} {
  set registers {}
  set pin_low 1e30
  set pin_high -1e30
  foreach bterm [$block getBTerms] {
    if {![string match "${prefix}*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set along [expr {$side eq "north" ? ([$pin_box xMin] + [$pin_box xMax]) / 2 : ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pin_low [expr {min($pin_low, $along)}]
    set pin_high [expr {max($pin_high, $along)}]
    lappend registers {*}[port_registers $bterm]
  }
  set registers [lsort -unique $registers]
  set region [odb::dbRegion_create $block "port_registers_$side"]
  switch $side {
    west {
      odb::dbBox_create $region [$core xMin] [expr {int($pin_low) - $band_depth / 2}] \
        [expr {[$core xMin] + $band_depth}] [expr {int($pin_high) + $band_depth / 2}]
    }
    east {
      odb::dbBox_create $region [expr {[$core xMax] - $band_depth}] [expr {int($pin_low) - $band_depth / 2}] \
        [$core xMax] [expr {int($pin_high) + $band_depth / 2}]
    }
    north {
      # the centre gap's rows, between the keep-outs of the north macros
      set gap_left [$core xMin]
      set gap_right [$core xMax]
      foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box yMax] < [$core yMax] - 1000} {
          continue
        }
        if {[$box xMax] <= $pin_low} {
          set gap_left [expr {max($gap_left, [$box xMax] + 2000)}]
        } elseif {[$box xMin] >= $pin_high} {
          set gap_right [expr {min($gap_right, [$box xMin] - 2000)}]
        }
      }
      odb::dbBox_create $region $gap_left [expr {[$core yMax] - 4 * $band_depth}] $gap_right [$core yMax]
    }
  }
  foreach inst $registers {
    $region addInst $inst
  }
  puts "port registers: [llength $registers] by the $side edge"
}

# global placement
set_routing_layers -signal M2-M7 -clock M4-M7
# The placer's own repair strings wide nets into long buffer chains (one
# flag copy's 256 loads at an SRAM's data pins took 88 levels), so nets of
# 128 loads or more are held through global placement and buffered by the
# repair that follows it.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set fanout [expr {[llength [$net getITerms]] - 1}]
  if {$fanout >= 128} {
    lappend wide_nets $net
    set_dont_touch [sta::db_net_to_sta $net]
  }
}
puts "wide nets held through global placement: [llength $wide_nets]"
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
foreach net $wide_nets {
  unset_dont_touch [sta::db_net_to_sta $net]
}

# scan chains by location
# The serving domain's flops form the last chain alone, so that no hop joins
# clk and srv_clk, and the main domain's flops are cut into the other 15.
# Each domain's flops are cut into strips of equal count from west to east;
# a strip climbs its west half and comes back down its east half, so both
# ends lie at the south edge, near the scan ports. The functional
# constraints time the last chain's ports on srv_clk.
set chains 16
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lsort [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {get_name $clock}]]
  set box [$inst getBBox]
  lappend domain_flops($clocks) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[lsort [array names domain_flops]] ne {clk srv_clk}} {
  error "scan flops on clocks {[array names domain_flops]}, not on clk and srv_clk alone"
}
proc strip_order {flops strips} {
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    set half [expr {[llength $part] / 2}]
    lappend order {*}[lsort -integer -increasing -index 2 [lrange $part 0 [expr {$half - 1}]]]
    lappend order {*}[lsort -integer -decreasing -index 2 [lrange $part $half end]]
  }
  return $order
}
set main_chains [expr {$chains - 1}]
set main_order [strip_order $domain_flops(clk) $main_chains]
set count [llength $main_order]
set chain_orders {}
for {set chain 0} {$chain < $main_chains} {incr chain} {
  lappend chain_orders [lrange $main_order [expr {$chain * $count / $main_chains}] [expr {($chain + 1) * $count / $main_chains - 1}]]
}
lappend chain_orders [strip_order $domain_flops(srv_clk) 1]
puts "scan: $count flops on clk in $main_chains chains, [llength $domain_flops(srv_clk)] on srv_clk in chain $main_chains"

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc remove_dead_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
      odb::dbNet_destroy [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead_driver [$iterm getInst]
      }
    }
  }
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_orders $chain]

  # scan_in reaches the chain through a buffer at its pin
  set in_bterm [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net
  set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }

  # scan_out is tied low in the netlist: the tie and its buffers give way
  # to a buffer from the chain's last flop
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead_driver $driver
    }
  }
  set last [lindex $order end 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops"
}
global_connect

keep_port_buffers

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
limit_slvt 10
check_placement

report_stage 3_place
save_stage 3_place
