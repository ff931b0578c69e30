source flow/lib/stage.tcl
set corner $::env(CORNER)
set views $build/$block/views
file mkdir $views

# One corner a session, or the fast view takes the slow clock-to-output. The clock has no driving
# cell here, because write_timing_model would add its delay to every arc.
define_corners $corner
foreach lib [concat [liberty_files $corner $vts] $macro_libs([expr {$corner eq "fast" ? "fast" : "slow"}])] {
  read_liberty -corner $corner $lib
}
read_db $build/$block/final.odb
set ::writing_views 1
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl

# the kit has one set of extraction rules, so every corner reads the same parasitics
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/$design.spef
}
read_spef $views/$design.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
  file copy -force $build/$block/final.v $views/$design.v
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
