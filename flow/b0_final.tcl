source [file join [file dirname [info script]] setup.tcl]

read_timing_views
read_db $::env(B0_START)
set_wire_values
set ::clock_tree_built 1
set ::CLK_PERIOD $::env(B0_PERIOD)
read_constraints

# fill, as for A0
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# the database and DEF go out before extraction, which drops the router's
# patches
save_stage b0_final
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/b0_final.v
write_abstract_lef -bloat_occupied_layers $results_dir/b0_final.lef

extract_for_timing b0_final
report_stage b0_final
