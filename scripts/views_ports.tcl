source [file join [file dirname [info script]] .. flow libraries.tcl]

set views_dir $::env(VIEWS_DIR)
set design $::env(TOP)
set corner $::env(VIEWS_CORNER)

# flat: the netlist and SPEF views on the kit's cells; router: the database
# that the views came from, with the same SPEF; model: the block's Liberty
# view under the test top
if {$::env(VIEWS_TIMING) ne "model"} {
  foreach library [corner_libraries $::env(PLATFORM_DIR) [string toupper $corner]] {
    read_liberty $library
  }
}
switch $::env(VIEWS_TIMING) {
  flat {
    read_verilog $views_dir/$design.v
    link_design $design
    read_spef $views_dir/${design}_$corner.spef

    # drivers without parasitics, where their net has a load
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $report \n] {
      if {![regexp {^\s*(\S+)} $line -> name] || $name eq "Found"} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net in {"" NULL}} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend bare $name
      }
    }
    puts "parasitics: [llength $bare] loaded drivers without parasitics [join [lrange $bare 0 4] {, }]"
  }
  router {
    read_db $::env(VIEWS_DATABASE)
    read_spef $views_dir/${design}_$corner.spef
  }
  model {
    read_liberty $views_dir/${design}_$corner.lib
    read_verilog $::env(VIEWS_TEST_TOP)
    link_design ${design}_test_top
  }
}
read_sdc $::env(VIEWS_PORT_SDC)

# worst setup and hold slack at each stream port
set channel [open $::env(VIEWS_FIGURES) w]
foreach port [get_ports {re_t* srv_t* dec_t*}] {
  set direction [get_property $port direction]
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : "none"}]
  }

  # OpenSTA gives an unconstrained port a slack of 0
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  if {$slacks eq {0.0 0.0} && [llength [find_timing_paths $side $port]] == 0} {
    set slacks {none none}
  }
  puts $channel "[get_full_name $port] $direction [join $slacks]"
}
close $channel
