source [file join [file dirname [info script]] setup.tcl]

load_stage 5_4_shift
set ::clock_tree_built 1
read_constraints

# fill
# Filler cells only: decap cells, which carry M1 shapes, can break spacing
# to the wires once they are routed. Each Vt has its own, so that a gap
# takes the implant of its neighbours.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# the database and DEF go out before extraction, which drops the router's
# patches
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/6_final.v

write_abstract_lef -bloat_occupied_layers $results_dir/6_final.lef

extract_for_timing 6_final
report_stage 6_final
