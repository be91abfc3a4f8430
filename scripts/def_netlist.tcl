# the netlist that a layout DEF holds, for the equivalence check
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_FILE)
