set platform_dir $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set design $::env(TOP)
set corners {ss tt ff}

# the block as a black box: its LEF and its three timing models
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/$design.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views_dir/${design}_$corner.lib
}
read_verilog $::env(VIEWS_TEST_TOP)
link_design ${design}_test_top

set channel [open $::env(VIEWS_LISTING) w]
set master [[ord::get_db] findMaster $design]
set units [[ord::get_db_block] getDbUnitsPerMicron]
puts $channel [format "size %.3f %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $channel [format "lef %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [string tolower [$mterm getIoType]] \
        [string tolower [$mterm getSigType]] [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
}
foreach box [$master getObstructions] {
  puts $channel "obs [[$box getTechLayer] getName]"
}
foreach corner $corners {
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    puts $channel "lib $corner [get_name $pin] [get_property $pin direction]"
  }
}

# every pin of the instance reaches a port of the test top
set inst [[ord::get_db_block] findInst u_$design]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
    set net [$iterm getNet]
    puts $channel "top [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]"
  }
}
close $channel
