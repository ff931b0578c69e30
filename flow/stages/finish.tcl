source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage $::env(FROM)
set reports $build/$block/reports

# fill
filler_placement [concat {*}[lmap vt $vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement
global_connect

save_stage final
write_def $build/$block/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/$block/final.v

# gds
# KLayout reads the LEFs named in the technology file relative to the DEF's folder, and a DEF
# streamed from elsewhere loses its vias with only a warning, so the file is made for this folder.
set lefs [concat [cell_lefs $vts] $macro_lefs]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build/$block/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $build/$block
set gds [lmap vt $vts {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
if {[info exists macro_gds]} {
  lappend gds {*}$macro_gds
}
exec klayout -zz -rd design_name=$design -rd in_def=$build/$block/final.def -rd in_files=[join $gds] \
  -rd seal_file= -rd layer_map= -rd tech_file=$build/$block/klayout.lyt -rd out_file=$build/$block/final.gds \
  -rm $::env(FLOW_HOME)/util/def2stream.py >& $build/$block/gds.log

report_design_area
