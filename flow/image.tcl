source [file join [file dirname [info script]] setup.tcl]

# OpenROAD reads a DEF of the router's database, not the database itself
read_kit_lefs
read_def $::env(IMAGE_DEF)

# cells and signal wires, without the supply grid
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
