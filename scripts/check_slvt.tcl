# SLVT share of the final databases: at most 35 % of the cells at each level, and over both levels with
# every tile copy counted (Manaslu-SGE specification, Threshold voltages). Cells are the standard cells of
# class CORE (logic, buffers, flops and clock gates); taps, fill and the macros are not cells here.
# Usage: openroad -exit scripts/check_slvt.tcl, with BUILD (default build), STAGE (default final) and
# TOP_DATABASE (default the top's database at STAGE) in the environment.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set limit 35.0

set failed 0
proc verdict {name share detail} {
  global failed limit
  if {$share <= $limit} {
    puts [format "PASS %s: %.2f %% SLVT (%s), at most %s %%" $name $share $detail $limit]
  } else {
    incr failed
    puts [format "FAIL %s: %.2f %% SLVT (%s), at most %s %%" $name $share $detail $limit]
  }
}

# counts of the level's cells by Vt, and its tile copies
proc count_level {level} {
  global build stage failed
  set path $build/$level/$stage.odb
  if {$level eq "sge_top" && [info exists ::env(TOP_DATABASE)] && $::env(TOP_DATABASE) ne ""} {
    set path $::env(TOP_DATABASE)
  }
  if {![file exists $path]} {
    puts "FAIL $level: $path does not exist"
    incr failed
    return ""
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  array set count {L 0 R 0 SL 0 other 0}
  set tiles 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sge_tile"} {
      incr tiles
      continue
    }
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr count($vt)
    } else {
      incr count(other)
      puts "FAIL $level: [$inst getName] ([$master getName]) has no Vt in its name"
      incr failed
    }
  }
  odb::dbDatabase_destroy $database
  set total [expr {$count(L) + $count(R) + $count(SL) + $count(other)}]
  puts "INFO $level: $path, LVT $count(L), RVT $count(R), SLVT $count(SL) of $total cells, $tiles tile copies"
  if {$total == 0} {
    puts "FAIL $level: no cells counted in $path"
    incr failed
    return ""
  }
  return [list $count(SL) $total $tiles]
}

set tile [count_level sge_tile]
set top [count_level sge_top]
if {$tile ne ""} {
  lassign $tile slvt total
  verdict sge_tile [expr {100.0 * $slvt / $total}] "$slvt of $total cells"
}
if {$top ne ""} {
  lassign $top slvt total tiles
  verdict sge_top [expr {100.0 * $slvt / $total}] "$slvt of $total cells of the top's own"
  if {$tiles != 12} {
    puts "FAIL sge_top: $tiles tile copies, 12 expected"
    incr failed
  }
}
if {$tile ne "" && $top ne ""} {
  lassign $tile tile_slvt tile_total
  lassign $top top_slvt top_total tiles
  set slvt [expr {$top_slvt + $tiles * $tile_slvt}]
  set total [expr {$top_total + $tiles * $tile_total}]
  verdict "both levels" [expr {100.0 * $slvt / $total}] "$slvt of $total cells, $tiles tile copies and the top"
}
if {$failed} {
  puts "FAIL: SLVT share, $failed failures"
  exit 1
}
puts "PASS: SLVT share of both levels"
