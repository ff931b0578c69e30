set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/lib

set corner_libs(slow) SS
set corner_libs(fast) FF
set corner_libs(typical) TT

proc liberty_files {corner vts} {
  global platform_dir lib_dir corner_libs
  set files {}
  foreach vt $vts {
    set tag ${vt}VT_$corner_libs($corner)
    lappend files $lib_dir/asap7sc7p5t_AO_${tag}_nldm_211120.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${tag}_nldm_220122.lib
    lappend files $lib_dir/asap7sc7p5t_OA_${tag}_nldm_211120.lib
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${tag}_nldm_211120.lib
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_nldm_220123.lib
  }
  return $files
}

proc cell_lefs {vts} {
  global platform_dir
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# the platform's own list, and DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
