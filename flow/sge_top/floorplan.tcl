set database [ord::get_db]
set top_block [ord::get_db_block]
set dbu [$top_block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# macros by master
set tile_master [$database findMaster sge_tile]
set sram_master [$database findMaster fakeram_256x64]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set tiles {}
set srams {}
foreach inst [$top_block getInsts] {
  if {[$inst getMaster] eq $tile_master} { lappend tiles [$inst getName] }
  if {[$inst getMaster] eq $sram_master} { lappend srams [$inst getName] }
}
set tiles [lsort -dictionary $tiles]
set srams [lsort -dictionary $srams]

# tile rows must meet VSS to VSS when abutted
set tile_rows [expr {round($tile_height / $row_height)}]
if {$tile_rows % 2} {
  utl::error FLW 101 "sge_tile is $tile_rows rows high; abutted tile rows need an even count"
}

# area of both levels
set file [open $views/sge_tile.cell_area]
set tile_cell_area [string trim [read $file]]
close $file
set top_cell_area 0.0
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set top_cell_area [expr {$top_cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set used_area [expr {[llength $tiles] * $tile_cell_area + $top_cell_area + $sram_area}]

# outline
# The tile array fixes the core height, so the west strip takes up whatever width brings the core to the
# utilization target. The strip never gets narrower than the two SRAM columns with their pin-side gaps.
set array_columns 4
set array_rows [expr {[llength $tiles] / $array_columns}]
set target_utilization 0.53
set channel 8.1
set east_strip 15.12
# the margin keeps the tile rows on the 2.16 um grid below
set margin 2.16
set sram_edge_gap 2.16
set sram_column_gap 8.1
set west_logic_min 8.1
# Tile rows abut, so the tile height must be a multiple of 2.16 um, which both the row pair and the M4
# pitch divide. Otherwise every other row's M4 pins would sit off the top's M4 tracks.
set tile_grid 2.16
if {abs($tile_height / $tile_grid - round($tile_height / $tile_grid)) > 1e-6} {
  utl::error FLW 104 "sge_tile is $tile_height um high, not a multiple of $tile_grid um"
}
set row_pitch $tile_height
set core_height [expr {$array_rows * $row_pitch}]
set core_width [expr {$used_area / ($target_utilization * $core_height)}]
set array_width [expr {$array_columns * $tile_width + ($array_columns - 1) * $channel}]
set west_min [expr {$sram_edge_gap + 2 * $sram_width + $sram_column_gap + $west_logic_min}]
set west_strip [snap [expr {max($west_min, $core_width - $array_width - $east_strip)}] $site_width]
set core_width [expr {$west_strip + $array_width + $east_strip}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
utl::info FLW 102 [format "top core %.2f x %.2f um, west strip %.2f um, planned utilization %.1f %%" \
  $core_width $core_height $west_strip [expr {100 * $used_area / ($core_width * $core_height)}]]

# tile array
# Tile t sits in row t/4 from the north and column t%4 from the west. R0 keeps the tile's pins west and east,
# and with an even row count its north and south edges are both VSS.
set array_x [expr {$margin + $west_strip}]
set core_top [expr {$margin + $core_height}]
foreach name $tiles {
  regexp {(\d+)$} $name -> index
  set column [expr {$index % $array_columns}]
  set row [expr {$index / $array_columns}]
  set x [expr {$array_x + $column * ($tile_width + $channel)}]
  set y [snap [expr {$core_top - ($row + 1) * $row_pitch}] $row_height]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# sram columns
# Both columns are mirrored (MY) so that the pins, which the LEF puts on the west edge, face east: the
# west column into the gap before the east column, the east column into the load registers beside the
# tiles. SRAMs 0 to 3 (values) form the east column and 4 to 7 the west one. The stack is centred on
# the core with equal gaps, and its middle gap carries core_clk east.
set sram_gap 8.1
set per_column [expr {[llength $srams] / 2}]
set stack_height [expr {$per_column * $sram_height + ($per_column - 1) * $sram_gap}]
set stack_top [snap [expr {$margin + ($core_height + $stack_height) / 2}] $row_height]
set west_column_x [expr {$margin + $sram_edge_gap}]
set east_column_x [expr {$west_column_x + $sram_width + $sram_column_gap}]
set keep_out 0.54
set slot 0
foreach name $srams {
  set x [expr {$slot < $per_column ? $east_column_x : $west_column_x}]
  set y [expr {$stack_top - ($slot % $per_column + 1) * $sram_height - ($slot % $per_column) * $sram_gap}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  set halo [expr {round($keep_out * $dbu)}]
  odb::dbBox_create [$top_block findInst $name] $halo $halo $halo $halo
  incr slot
}

# keep-outs
# Rows stop two sites short of every macro, so that no rail of the top meets the tile's rail pins at its
# edge whatever their nets.
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out
foreach name $tiles {
  set box [[$top_block findInst $name] getBBox]
  odb::dbBlockage_create $top_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# channels take only repeaters, clock buffers and taps
for {set column 0} {$column < $array_columns - 1} {incr column} {
  set x [expr {$array_x + $column * ($tile_width + $channel) + $tile_width}]
  set blockage [odb::dbBlockage_create $top_block [expr {round($x * $dbu)}] [expr {round($margin * $dbu)}] \
    [expr {round(($x + $channel) * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keep_out -halo_width_y $keep_out

# Every row segment must hold a tap. The stock command can leave segments under 14 um bare, and the
# channel rows are 7 um long, so a segment without a tap gets one at each end.
set tap_master [$database findMaster TAPCELL_ASAP7_75t_L]
set taps {}
foreach inst [$top_block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set taps_added 0
foreach row [$top_block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
    }
  }
  if {$covered} continue
  foreach x [list [$box xMin] [expr {[$box xMax] - [$tap_master getWidth]}]] {
    set tap [odb::dbInst_create $top_block $tap_master "TAP_SHORT_ROW_$taps_added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr taps_added
  }
}
utl::info FLW 103 "$taps_added taps placed in short rows"

source flow/sge_top/pins.tcl

source flow/sge_top/pdn.tcl
