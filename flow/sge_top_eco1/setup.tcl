source flow/sge_top/setup.tcl

# the patched copy of the top's sources, which make writes from eco/
set source_dir [file join [expr {[info exists build] ? $build : "build"}] sge_top_eco1 src]
set design_files [lmap file $design_files {file join $source_dir $file}]
