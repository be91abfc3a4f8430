source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join $flow_dir libraries.tcl]

# the block's netlist against the kit's cells and the SRAM views
read_kit_lefs
foreach library [corner_libraries $platform_dir SS] {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design

set macros 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } else {
    incr cells
  }
}
puts "netlist: $cells cells, $macros macros, [llength [[ord::get_db_block] getBTerms]] ports"
