lassign $argv out period
set sources [lrange $argv 2 end]
set top naics
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# slow corner; RVT first, since the first library sets the units
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs {}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# cells left to layout or without a scan twin
# DFFHQx4 and the falling-edge, set-reset and latch cells have no SDFH
# twin, so the scan swap after the floorplan could not replace them.
# The platform's congestion list (x1p, xp) is kept so that repair in
# layout and synthesis draw on the same cells.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
  SDF*
  CKINVDC*
}

# wires of the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# registers as written, so that the RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# every module is kept for the cell count by unit, optimised across its borders
set_keep_hierarchy -all -across
read_rtl -top $top -ignore_assertions -arrays bits {*}$sources

# instantiated clock gates stay, an always-open one too
set ::CLK_PERIOD $period
read_sdc -read_dir /opt/signoff constraints/naics_func.sdc
set gates [get_cells -hierarchical * -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

file mkdir $out
file delete -force $out/stages
synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/$top.v

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 1000000 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt

# worst slack, at the A0 clock and, for the same netlist, at the B0 clock
# The estimate counts wires, the tree and port buffers by the layout's
# figures; the timings below take ideal clocks and no repair.
set slack [open $out/slack.txt w]
set estimate [open $out/estimate.txt]
set estimated {}
foreach {match value} [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]] {
  lappend estimated $value
}
close $estimate
if {[llength $estimated]} {
  puts $slack [format "estimated slack after layout at %s ps: %.1f ps" $period [tcl::mathfunc::min {*}$estimated]]
}
puts $slack [format "worst slack at %s ps: %.1f ps" $period [worst_slack -max]]
set ::CLK_PERIOD 709.2
read_sdc -read_dir /opt/signoff constraints/naics_func.sdc
puts $slack [format "worst slack at 709.2 ps: %.1f ps" [worst_slack -max]]
close $slack
report_checks -path_count 20 > $out/paths_709.txt
