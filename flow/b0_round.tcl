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
# 0.1 ps, so the rounds swap cells themselves (swap_cells in eco.tcl).
swap_cells $margin $::env(B0_HOLD_MARGIN)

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
  # the copies get the time of this round, or make would take them as
  # older than the round's stamp and run the round again
  foreach extension {odb def spef} {
    file copy -force $start_stem.$extension $results_dir/$name.$extension
    file mtime $results_dir/$name.$extension [clock seconds]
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
