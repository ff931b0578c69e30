# A stand-in for the top's final netlist, written from its newest database for development runs of
# scripts/power_ratios.sh. It is never a result.

source flow/lib/platform.tcl
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out [expr {[info exists ::env(STANDIN_OUT)] ? $::env(STANDIN_OUT) : "$build/power_dev/sge_top_standin.v"}]

foreach lib [concat [liberty_files typical {L SL}] [list $platform_dir/lib/NLDM/fakeram_256x64.lib $build/sge_top/views/sge_tile_typical.lib]] {
  read_liberty $lib
}

foreach stage {grt cts} {
  if {[file isfile $build/sge_top/$stage.odb]} break
}
read_db $build/sge_top/$stage.odb
puts "stand-in from $build/sge_top/$stage.odb"

# physical-only cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL} || [sta::find_liberty_cell [$master getName]] eq ""} {
    if {[$master getType] ne "BLOCK" && [$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
}
puts "removed masters: $physical"

file mkdir [file dirname $out]
write_verilog -remove_cells $physical $out
