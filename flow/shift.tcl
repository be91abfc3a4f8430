source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco.tcl]

load_stage 5_3_repair

# scan-out port nets
# Each chain's scan_out buffer stands at the chain's last flip-flop, so the
# port net carries the wire to the pin on the south edge, and kept out of
# repair it broke the slew limit on six chains. Here, and only here, those
# nets are left to the electrical repair below, which buffers the long ones
# on their way to the pin; the earlier stages keep them, so that placement
# and the functional repairs are those of the kept nets.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 0
  }
}
keep_port_buffers scan_out*
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1

# scan shift on extracted wires
# The functional constraints leave the crossings between clk and srv_clk
# without a hold check, and shift mode clocks both domains from clk, so its
# hold is repaired here on the shift constraints. Their case analysis holds
# scan_en, and the timer gives a constant net no slew, so the enable is
# freed here for the electrical repair of its tree, which sign-off judges in
# both modes.
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
extract_for_timing 5_4_shift
report_stage 5_4_shift_before

set route_args [list \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports_dir/5_4_shift_drc.rpt \
  -verbose 1]
eco_snapshot
repair_design

# The scan-out buffers drive the wire to the south-edge pins. Left at the
# size that the repair above picks, two of them met its slew limit by the
# flow's extraction and missed sign-off's by 3%; as BUFx4f all sixteen
# passed sign-off's electrical check (run slew-x1).
foreach inst [get_cells scan_out_buffer_*] {
  replace_cell $inst [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0]
}
detailed_placement
eco_reroute $route_args
extract_for_timing 5_4_shift
if {[pad_hold $::env(HOLD_SLACK_MARGIN)] > 0} {
  eco_reroute $route_args
}
check_placement

# the database goes out before extraction, which drops the router's patches
save_stage 5_4_shift
extract_for_timing 5_4_shift
report_stage 5_4_shift
