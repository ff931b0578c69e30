yosys -import
set block $::env(BLOCK)
set build $::env(BUILD)
source flow/lib/platform.tcl
source flow/$block/setup.tcl

if {[info exists ::env(DESIGN_FILES)]} {
  set design_files $::env(DESIGN_FILES)
}

# cells and macros as black boxes
set synth_libs [concat [liberty_files slow $synth_vts] $macro_libs(slow)]
foreach lib $synth_libs {
  read_liberty -lib -overwrite $lib
}

set slang_args {}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$slang_args {*}$design_files
setattr -unset init
hierarchy -check -top $design

synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:check

# register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}

dfflibmap {*}$liberty_args {*}$dont_use
opt

# mapping
setundef -zero

# abc sees every net driven by a BUFx2 and loaded by four buffer inputs
set constraints $build/$block/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[lindex $synth_vts 0]"
puts $file "set_load 3.898"
close $file
abc {*}$liberty_args {*}$dont_use -constr $constraints -D 1000

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $synth_vts 0] H -locell TIELOx1_ASAP7_75t_[lindex $synth_vts 0] L
insbuf -buf BUFx2_ASAP7_75t_[lindex $synth_vts 0] A Y

check -assert -mapped
tee -o $build/$block/synth_stat.txt stat {*}$liberty_args
set cells [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:BUF* t:TIE*]]
set file [open $build/$block/synth_stat.txt a]
puts $file "logic cells (no buffers or ties): [expr {$cells - $buffers}] of $cells"
close $file
write_verilog -noattr -noexpr -nohex -nodec $build/$block/synth.v
