source flow/lib/stage.tcl
set corner $::env(CORNER)
set views $build/sge_tile/placed_views

# Views of the placed tile let the top be synthesized and placed before the tile is routed, as continuous
# integration does. One corner a session: with several loaded, every view gets the slow clock-to-output.
foreach lib [liberty_files $corner $vts] {
  read_liberty $lib
}
read_db $build/sge_tile/place.odb

# The clock has no driving cell here, because write_timing_model would add its delay to every arc.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_parasitics
estimate_parasitics -placement

file mkdir $views
write_timing_model -library_name sge_tile_$corner $views/sge_tile_$corner.lib

# The placed tile has no clock tree yet, so its gated clock nets are unbuffered, and write_timing_model
# reports them as up to 1.9 ns of insertion delay on core_clk while the other arcs are ideal. The top,
# timed with ideal clocks, subtracts that insertion from every output arc. The clock tree paths are
# left out of these views.
set file [open $views/sge_tile_$corner.lib]
set lines [split [read $file] \n]
close $file
set kept {}
set inside 0
foreach line $lines {
  if {!$inside && [regexp {^\s*timing\(\) \{$} $line]} {
    set inside 1
    set group {}
    set depth 0
  }
  if {!$inside} {
    lappend kept $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    set inside 0
    if {![string match *clock_tree_path* [join $group]]} {
      lappend kept {*}$group
    }
  }
}
set file [open $views/sge_tile_$corner.lib w]
puts -nonewline $file [join $kept \n]
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sge_tile.lef
}
