set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set design naics
file mkdir $results_dir $reports_dir
set_thread_count $::env(NUM_THREADS)

set vt_tags {R L SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x256}

# slow corner for setup, fast for hold
# The macros have one typical view, read at both corners; the SDC derates them.
proc read_timing_views {} {
  global platform_dir macro_masters
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      set lib_dir $platform_dir/lib/NLDM
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }

  # cells kept out of repair
  # The platform's congestion list bars the small xp cells, which also holds
  # the HB delay cells back from hold repair, so those are freed again.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* CKINVDC*}
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}

proc read_kit_lefs {} {
  global platform_dir vt_tags macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# wire values
# The tree is estimated on M5 (19 ohm/um) rather than the platform's clock
# figure (51 ohm/um), which is near M2's. M8 and M9 get the extraction rules' sheet
# values, without which the grid analysis stops.
proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  wire_values_read
}

# functional constraints, as sign-off reads them
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  constraints_read
}

# hooks
# Each stage calls these at fixed points. The versions here keep to
# OpenROAD's commands; the file that ROUTER_HOOKS names may define them again
# with the router's own settings and commands.
proc constraints_read {} {
}
proc wire_values_read {} {
}

# setup and hold on extracted wires, with the procedures of eco.tcl
# Repair times the routed design from its extraction, then only new and
# resized cells are legalized and only their nets are routed again.
proc routed_repair {route_args} {
  extract_for_timing routed_repair
  eco_snapshot
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  limit_slvt
  eco_reroute $route_args
}

# port buffers kept
# Repair once removed the buffer of srv_tvalid and drove the port straight
# into logic, so a net from a port to its one buffer is kept out of repair.
# The buffer itself can still be resized. Each stage that repairs sets the
# mark again after loading its database.
proc keep_port_buffers {{skip ""}} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    if {$skip ne "" && [string match $skip [$bterm getName]]} {
      continue
    }
    if {[regexp {^(BUF|HB)} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers: $kept port nets kept out of repair"
}

proc load_stage {name} {
  global results_dir
  read_timing_views
  read_db $results_dir/$name.odb
  set_wire_values
  if {[slvt_share] >= $::env(SLVT_CAP)} {
    set_dont_use {*_ASAP7_75t_SL}
    puts "slvt: at the cap, so repair takes no SLVT"
  }
}

# extracted parasitics for the timer
# Extraction alone gives the timer nothing, which left the routed reports on
# wires without parasitics, so the result goes through SPEF.
proc extract_for_timing {name} {
  global platform_dir results_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/$name.spef
  read_spef $results_dir/$name.spef
}

proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

# share of each Vt among the standard cells, taps and fill aside
proc vt_mix {} {
  set total 0
  array set count {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr count($vt)
    }
  }
  format "%d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * $count(R) / $total}] [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(SL) / $total}]
}

# SLVT held under the cap
# Repair reaches for SLVT freely. Past the cap, the SLVT cells with the most
# setup slack on any pin go back to their LVT twin of the same footprint, in
# batches of 200 with the timing brought up to date between them, since one
# path can hold many such cells. A batch still slows some paths by more than
# their slack, so setup repair runs again after it, without SLVT, at the
# margin that the stage gave. An earlier version also went back to RVT where
# 150 ps were left and took batches of 500: on the one-lane netlist it turned
# placement from -12.9 ps after repair to -93.0 ps, weak RVT inverters on
# long wires having slowed paths by far more than the slack they showed.
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      continue
    }
    incr total
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  expr {$total > 0 ? double($slvt) / $total : 0.0}
}
proc slvt_cells {} {
  set total 0
  set slvt {}
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      continue
    }
    incr total
    if {$vt ne "SL"} {
      continue
    }
    # the tree's cells stay, since a swap would unbalance it
    if {[regexp {^(clkbuf|clkload|macro_clock|gate_clock)} [get_name $inst]] || [string match ICG* $cell]} {
      lappend slvt [list $inst $stem -1e30]
      continue
    }
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    lappend slvt [list $inst $stem $worst]
  }
  return [list $total $slvt]
}
proc limit_slvt {{margin ""}} {
  set cap $::env(SLVT_CAP)
  set swapped 0
  while {1} {
    lassign [slvt_cells] total slvt
    set excess [expr {[llength $slvt] - int($cap * $total)}]
    if {$excess <= 0} {
      break
    }
    set batch 0
    foreach entry [lsort -real -decreasing -index 2 $slvt] {
      lassign $entry inst stem slack
      if {$batch >= min($excess, 200) || $slack < 60.0} {
        break
      }
      set twin "${stem}L"
      if {[get_lib_cells -quiet */$twin] ne ""} {
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        incr batch
      }
    }
    incr swapped $batch
    if {$batch == 0} {
      break
    }
  }
  puts [format "slvt: %d of %d cells are SLVT, cap %.0f%%, %d swapped back" [llength $slvt] $total [expr {100 * $cap}] $swapped]
  if {$excess >= 0} {
    set_dont_use {*_ASAP7_75t_SL}
    puts "slvt: at the cap, so repair takes no SLVT"
  }
  if {$swapped > 0 && $margin ne ""} {
    set_dont_use {*_ASAP7_75t_SL}
    repair_timing -setup -setup_margin $margin
  }
}

proc report_stage {name} {
  global reports_dir
  set report $reports_dir/$name.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set summary [format "%s: setup wns %.1f ps, hold wns %.1f ps, %s" $name $setup $hold [vt_mix]]
  set channel [open $report a]
  puts $channel $summary
  close $channel
  puts $summary
  report_design_area
}

if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
  source $::env(ROUTER_HOOKS)
}
