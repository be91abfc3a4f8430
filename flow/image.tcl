source [file join [file dirname [info script]] setup.tcl]

# OpenROAD reads a DEF of the router's database, not the database itself
read_kit_lefs
read_def $::env(IMAGE_DEF)

# cells and signal wires, without the supply grid
# cells are drawn only where a row spans a few pixels, so the picture is
# drawn wide and made small afterwards
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
