source [file join [file dirname [info script]] setup.tcl]

load_stage 2_scan
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# global placement
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains by location
# Each clock domain's flops are cut into strips of equal count from west to
# east; a strip climbs its west half and comes back down its east half, so
# both ends lie at the south edge, near the scan ports. The whole order is
# cut into 16 chains of equal length.
set chains 16
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lsort [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {get_name $clock}]]
  set box [$inst getBBox]
  lappend domain_flops($clocks) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
set total 0
foreach clocks [array names domain_flops] {
  incr total [llength $domain_flops($clocks)]
}
set main_domain [lindex [lsort -command {apply {{a b} {
  expr {[llength $::domain_flops($b)] - [llength $::domain_flops($a)]}
}}} [array names domain_flops]] 0]
set main_order [strip_order $domain_flops($main_domain) $chains]
set others {}
foreach clocks [array names domain_flops] {
  if {$clocks ne $main_domain} {
    set strips [expr {max(1, round($chains * [llength $domain_flops($clocks)] / double($total)))}]
    lappend others {*}[strip_order $domain_flops($clocks) $strips]
    puts "scan: [llength $domain_flops($clocks)] flops on {$clocks}"
  }
}
puts "scan: [llength $domain_flops($main_domain)] flops on {$main_domain}"

# the other domains sit inside the middle chain, whose ends stay on the
# main clock like those of every other chain
set length [expr {$total / $chains}]
set middle [expr {($chains / 2) * $length + max(1, ($length - [llength $others]) / 2)}]
if {[llength $others] > $length - 2} {
  puts "scan: warning: [llength $others] flops off the main clock span more than one chain"
}
set flops [concat [lrange $main_order 0 [expr {$middle - 1}]] $others [lrange $main_order $middle end]]
set count [llength $flops]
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
  set order [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

  set net [port_net "scan_in\[$chain\]"]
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

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
limit_slvt
check_placement

report_stage 3_place
save_stage 3_place
