# the kit's Liberty at one process corner (SS, TT or FF): the cells of every
# Vt, and the SRAMs' views, which are typical only
proc corner_libraries {platform_dir process} {
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}
