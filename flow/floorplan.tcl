source [file join [file dirname [info script]] setup.tcl]

read_timing_views
read_kit_lefs
read_verilog $::env(NETLIST)
link_design $design
set_wire_values
read_constraints

set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc database_units {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The outline was fixed at RTL freeze (62% starting utilization at 1.6:1 on
# the frozen netlist) and is now a figure of the specification: a netlist
# change moves the utilization, reported below, and leaves the outline alone.
# margin 2.16 um: 8 rows, 45 M4 tracks; core height on 2.16 um (rows of 0.27,
# M4 tracks of 0.048), width on 0.432 um (sites of 0.054, M5 tracks)
set die_width 399.600
set die_height 250.560
set margin 2.16
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set tap_distance 25.0
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

# macros by quarter
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_quarter\\?\[([0-9]+)\\?\]} [$inst getName] -> quarter]} {
    error "macro [$inst getName] is under no quarter"
  }
  lappend quarter_macros($quarter) $inst
}
if {[lsort [array names quarter_macros]] ne {0 1 2 3}} {
  error "macros found for quarters [lsort [array names quarter_macros]], not 0 to 3"
}

# bands
# north: interferer and three 256x128, south: three 256x128 and the 256x64,
# in name order; the west half mirrored, so the interferer macros flank the
# centre gap over the estimator
proc master_of {inst} { [$inst getMaster] getName }
foreach quarter {0 1 2 3} {
  set wide {}
  set named [lsort -dictionary -index 0 [lmap inst $quarter_macros($quarter) {list [$inst getName] $inst}]]
  foreach entry $named {
    set inst [lindex $entry 1]
    switch [master_of $inst] {
      fakeram7_256x256 { set interferer $inst }
      fakeram_256x64 { set half $inst }
      fakeram_256x128 { lappend wide $inst }
      default { error "unknown macro [master_of $inst]" }
    }
  }
  if {[llength $wide] != 6} {
    error "quarter $quarter has [llength $wide] 256x128 macros, not 6"
  }
  set north($quarter) [concat [list $interferer] [lrange $wide 0 2]]
  set south($quarter) [concat [lrange $wide 3 5] [list $half]]
  if {$quarter < 2} {
    set north($quarter) [lreverse $north($quarter)]
    set south($quarter) [lreverse $south($quarter)]
  }
}

# channels
# 5 um between facing pin edges: M4 stubs and vias up to M5
# centre gap: the rest of the north band, rows only from 14 um
proc band_width {macros} {
  set width 0.0
  foreach inst $macros {
    set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
  }
  return $width
}
set north_width [expr {[band_width $north(0)] + [band_width $north(1)] + [band_width $north(2)] + [band_width $north(3)]}]
set channel [expr {0.054 * round(5.0 / 0.054)}]
set centre_gap [expr {$core_width - $north_width - 8 * $channel}]
if {$centre_gap < 14.0} {
  set channel [expr {max(2.0, ($core_width - $north_width - 14.0) / 8)}]
  set channel [expr {0.054 * floor($channel / 0.054)}]
  set centre_gap [expr {$core_width - $north_width - 8 * $channel}]
}
if {$centre_gap < 0} {
  error "core of $core_width um is too narrow for the north band"
}
puts [format "bands: north macros %.2f um, channels %.3f um, centre gap %.3f um" $north_width $channel $centre_gap]

# one band of a slice, west to east, pairs as MY then R0
# Positions stay in database units, so that abutting macros meet exactly.
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set channel_units [database_units $channel]
proc place_band {macros x edge} {
  global channel_units core_bottom core_top
  set index 0
  foreach inst $macros {
    set master [$inst getMaster]
    set y [expr {$edge eq "north" ? $core_top - [$master getHeight] : $core_bottom}]
    set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth] + ($index % 2 == 0 ? $channel_units : 0)}]
    incr index
  }
  return $x
}
proc band_units {macros} {
  set width 0
  foreach inst $macros {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  return $width
}

# slices
# Quarters 0 and 1 run east from the west core edge, 2 and 3 west from the
# east edge, and the south band of each starts at its outer side. Neighbours
# abut exactly, since macro blockages a few nm apart break the spacing rule.
set x $core_left
foreach quarter {0 1} {
  set north_end [place_band $north($quarter) $x north]
  set south_end [place_band $south($quarter) $x south]
  set x [expr {max($north_end, $south_end)}]
}
set gap_left $x
set x $core_right
foreach quarter {3 2} {
  set x [expr {$x - [band_units $north($quarter)] - 2 * $channel_units}]
  place_band $north($quarter) $x north
  set south_start [expr {$x + [band_units $north($quarter)] - [band_units $south($quarter)]}]
  place_band $south($quarter) $south_start south
}
set gap_right $x
puts [format "centre gap: %.3f to %.3f um" [microns $gap_left] [microns $gap_right]]

# rows, keep-outs and taps
# halos 2 um at the sides, 2.16 um (8 rows) at the ends
# Rows under 14 um (channels, a narrow gap) are removed, since the tap cell
# placer leaves them without taps and the 30 um rule would fail there.
set halo_x 2.0
set halo_y 2.16
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y \
  -row_min_width 14.0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    odb::dbBox_create $inst [database_units $halo_x] [database_units $halo_y] [database_units $halo_x] [database_units $halo_y]
  }
}

# utilization as placed
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [master_of $inst]]} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr taps
  }
}
puts [format "utilization: cells %.1f um2, %d taps %.1f um2, macros %.1f um2, core %.1f um2, %.2f%%" \
  $cell_area $taps $tap_area $macro_area [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]

# supply grid
# M1 and M2 rails; M9 straps over the core, M8 straps over the macros and
# the rows
# VDD and VSS straps 2.5 um apart, each rail every 5 um. The straps are
# 1.5 um wide with 1.0 um between the nets, the LEF's spacing beside wires
# over 1.0 um wide; at 1.6 um with 0.9 um between them the router marked
# every pair of M9 straps. The rails are
# 0.018 um wide and reach M9 only through the stacks under its straps, so
# the strap pitch sets how far a rail carries its cells' current: at 10 um
# the drop in the lane's dense logic was 3.19% on VDD, at 5 um 2.16%.
# Rails and macro pins join M9 by via stacks two cuts wide, which leaves most
# signal tracks under a strap free. The stacks' V6 cuts are split at a 78 nm
# pitch, since the generator's arrays set them 34 nm apart and the deck asks 45.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -split_cuts {M6 0.078 M7 0.078}
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5 -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -split_cuts {M6 0.078 M7 0.078}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
pdngen

# M8 over the rows
# M8 runs parallel to the rails, so a wide strap there would cut the rails of
# the other net beneath it off their stacks. Each strap is 0.36 um wide and
# centred on a rail of its own net, clear of the other net's stacks on the
# rails beside it, with VDD and VSS three rails apart and each net every
# 1.62 um. These straps form a grid of their own, added once the rails have
# their stacks, since the grid generator ties followpins to the first strap
# layer above them and M8 cannot take that role.
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name rows -pins {M9}
add_pdn_stripe -grid rows -layer M8 -width 0.36 -spacing 0.45 -pitch 1.62 -offset 0.09 -starts_with POWER
add_pdn_stripe -grid rows -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5 -starts_with POWER
add_pdn_connect -grid rows -layers {M8 M9} -cut_pitch 0.114
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# pins
# RE stream west and decisions east, beside the middle band; serving stream
# north, clock, resets and test south, at the centre gap
set band_bottom [expr {[microns $core_bottom] + 84.0 + $halo_y}]
set band_top [expr {[microns $core_top] - 84.0 - $halo_y}]
set centre [microns [expr {($gap_left + $gap_right) / 2}]]
set pin_span [expr {max([microns [expr {$gap_right - $gap_left}]] / 2, 12.0)}]
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [ports_matching {^re_}] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [ports_matching {^dec_}] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [ports_matching {^srv_}] \
  -region top:[expr {$centre - $pin_span}]-[expr {$centre + $pin_span}]
set_io_pin_constraint -pin_names [ports_matching {^(clk|rst_n|scan_)}] \
  -region bottom:[expr {$centre - $pin_span}]-[expr {$centre + $pin_span}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
