source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl

foreach lef [concat [cell_lefs $vts] $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $build/$block/synth.v
link_design $design
read_constraints $sdc_func
set_parasitics

source flow/$block/floorplan.tcl

swap_scan_flops scan_en
global_connect

save_stage floorplan
report_design_area
