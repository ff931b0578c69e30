# Power of both levels by part at one of the bench's loads. Run by scripts/power_ratios.sh once per
# load, with the top's VCD for the top's own cells and one replay VCD for each tile instance. The
# figures go to $POWER_OUT/power_<load>.txt, from which scripts/power_report.py writes the load's
# report and the ratios.

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

# a report's text, for the checks
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    fail "$script: $result"
  }
  return $text
}

set out [env_or POWER_OUT build/power]
set load [env_or POWER_LOAD ""]
set tile_netlist [env_or TILE_NETLIST build/sge_tile/final.v]
set top_netlist [env_or TOP_NETLIST build/sge_top/final.v]
set tile_spef [env_or TILE_SPEF build/sge_tile/eco.spef]
set top_spef [env_or TOP_SPEF build/sge_top/eco.spef]
set development [env_or POWER_DEVELOPMENT 0]
set top_scope [env_or TOP_SCOPE sge_tb/dut]
set replay_scope [env_or REPLAY_SCOPE sge_power_replay]
set tiles 12
set srams 8
if {$load ni {workload idle four_tiles}} {
  fail "unknown load '$load'"
}

# inputs
source flow/lib/platform.tcl
set liberty [liberty_files typical {L SL}]
set fakeram $platform_dir/lib/NLDM/fakeram_256x64.lib
lappend liberty $fakeram
set vcd_folder $out/vcd/$load
set top_vcd $vcd_folder/top.vcd
set inputs [concat $liberty [list $tile_netlist $top_netlist $tile_spef $top_vcd]]
for {set t 0} {$t < $tiles} {incr t} {
  lappend inputs $vcd_folder/u_tile_$t.vcd
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing input $file[expr {[string match build/lib/* $file] ? " (make libs unpacks it)" : ""}]"
  }
}
if {$top_spef eq ""} {
  if {!$development} {
    fail "no top SPEF given, which only a development run may leave out"
  }
} elseif {![file isfile $top_spef]} {
  fail "missing input $top_spef"
}

# design
foreach lib $liberty {
  captured {read_liberty $lib}
}
set log [captured {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design sge_top
}]
if {[regexp -line {^.*(not found|black box|unknown).*$} $log line]} {
  fail "link: $line"
}
for {set t 0} {$t < $tiles} {incr t} {
  set tile [get_cells -quiet u_tile_$t]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne "sge_tile" || ![get_property $tile is_hierarchical]} {
    fail "u_tile_$t is not a linked instance of the tile's netlist"
  }
}

# Parasitics: the top's, then the tile's for each instance. A tile's port nets join the top's nets
# that they connect to, which is why the top comes first.
set spef_log ""
if {$top_spef ne ""} {
  append spef_log [captured {read_spef $top_spef}]
}
for {set t 0} {$t < $tiles} {incr t} {
  append spef_log [captured {read_spef -path u_tile_$t $tile_spef}]
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]
if {$spef_warnings} {
  puts $spef_log
  fail "$spef_warnings warnings while reading the parasitics"
}
captured {read_sdc constraints/sge_top.func.sdc}

# Every driver with loads has parasitics, but those of the top in a development run. Outputs that
# drive nothing, such as the clock tree's dummy loads, have no net to extract.
proc group_of {name} {
  return [expr {[regexp {^(u_tile_[0-9]+)/} $name -> tile] ? $tile : "top"}]
}
set report [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $report -> count] || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  fail "report_parasitic_annotation has no counts"
}
set section [lindex [split [string map [list "Found $partial partially" \x01] $report] \x01] 0]
set unannotated [dict create]
foreach line [lrange [split $section \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 && [llength [get_ports -quiet $name]] == 1} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $pin] != 1} continue
  if {[$pin net] eq "NULL"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    dict lappend unannotated [group_of $name] $name
  }
}
foreach group [dict keys $unannotated] {
  if {$group ne "top" || $top_spef ne ""} {
    fail "[llength [dict get $unannotated $group]] drivers of $group without parasitics, such as [lindex [dict get $unannotated $group] 0]"
  }
}
set top_unannotated [expr {[dict exists $unannotated top] ? [llength [dict get $unannotated top]] : 0}]

# cells by part
set groups [list top]
for {set t 0} {$t < $tiles} {incr t} {
  lappend groups u_tile_$t
}
set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeram_256x64"]
if {[llength $macros] != $srams} {
  fail "[llength $macros] SRAMs in the netlist, expected $srams"
}
foreach macro $macros {
  if {[group_of [get_full_name $macro]] ne "top"} {
    fail "SRAM [get_full_name $macro] inside a tile"
  }
}
set top_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell ref_name] ne "fakeram_256x64"} {
    lappend top_cells $cell
  }
}

# standard-cell pins that the simulations must cover, by part
set cell_pins [dict create]
foreach pin [get_pins -hierarchical -quiet *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal"} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
  dict incr cell_pins [group_of [get_full_name $pin]]
}
foreach group $groups {
  if {![dict exists $cell_pins $group]} {
    fail "no cell pins in $group"
  }
}

# activity: the top's own cells, then each tile from its replay
set log [captured {read_vcd -scope $top_scope $top_vcd}]
if {![regexp {Annotated (\d+) pin activities} $log -> annotated] || $annotated == 0} {
  puts $log
  fail "$top_vcd annotates no pins"
}
set annotated_by [dict create top $annotated]
for {set t 0} {$t < $tiles} {incr t} {
  set log [captured {read_vcd -scope $replay_scope $vcd_folder/u_tile_$t.vcd}]
  if {![regexp {Annotated (\d+) pin activities} $log -> annotated] || $annotated == 0} {
    puts $log
    fail "$vcd_folder/u_tile_$t.vcd annotates no pins"
  }
  dict set annotated_by u_tile_$t $annotated
}
set report [captured {report_activity_annotation -report_unannotated}]
if {![regexp -line {^vcd\s+(\d+)$} $report -> from_vcd] || ![regexp -line {^unannotated\s+(\d+)$} $report -> unannotated]} {
  puts $report
  fail "report_activity_annotation has no vcd or unannotated line"
}
set missing [dict create]
set other 0
set listed 0
set section [lindex [split [string map [list "Unannotated pins:" \x01] $report] \x01] 1]
foreach line [split $section \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  incr listed
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x64"} {
    dict lappend missing [group_of $name] $name
  } else {
    incr other
  }
}
if {$listed != $unannotated} {
  puts $report
  fail "report_activity_annotation counts $unannotated unannotated pins and lists $listed"
}
set coverage {}
foreach group $groups {
  set count [expr {[dict exists $missing $group] ? [llength [dict get $missing $group]] : 0}]
  lappend coverage "pins $group [expr {[dict get $cell_pins $group] - $count}] [dict get $cell_pins $group]"
  if {$count} {
    fail "$count cell pins of $group have no simulated activity, such as [lindex [dict get $missing $group] 0]"
  }
}
puts "$from_vcd pins annotated from the VCDs, $unannotated without ($other of them SRAM pins or ports)"

# the tiles that the load runs must show valid input, the others none
proc high_fraction {pin name} {
  if {[llength $pin] != 1} {
    fail "no pin $name"
  }
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "vcd"} {
    fail "$name has no activity from the VCD ($origin)"
  }
  return [expr {[string match */QN $name] ? 1.0 - $duty : $duty}]
}
proc case_tiles {name} {
  set file [open tests/cases/$name.cfg.hex]
  set words [split [string trim [read $file]] \n]
  close $file
  if {[llength $words] != 6 || ![scan [lindex $words 3] %x enable]} {
    fail "cannot read TILE_EN from tests/cases/$name.cfg.hex"
  }
  return $enable
}
set enable [expr {$load eq "idle" ? 0 : [case_tiles $load]}]
for {set t 0} {$t < $tiles} {incr t} {
  set name u_tile_$t/t0_valid_reg/QN
  set valid [high_fraction [get_pins -quiet $name] $name]
  if {(($enable >> $t) & 1) && $valid < 0.9} {
    fail "tile $t is enabled and has valid input in [format %.1f [expr {100 * $valid}]] % of the window"
  } elseif {!(($enable >> $t) & 1) && $valid != 0.0} {
    fail "tile $t is not enabled and has valid input in [format %.1f [expr {100 * $valid}]] % of the window"
  }
}

# The top's clock tree is every cell whose outputs all carry a clock, which takes in the clock gates
# and the buffers and inverters of both clocks. The tree's dummy loads drive no net, and they count
# with the tree when their input is a clock.
proc clock_cell {cell} {
  set outputs 0
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      incr outputs
      if {![sta::is_clock $pin] && [$pin net] ne "NULL"} {
        return 0
      }
    } elseif {$direction eq "input" && [sta::is_clock $pin]} {
      set clocked 1
    }
  }
  return [expr {$outputs > 0 && $clocked}]
}
set top_clock {}
set top_logic {}
set gates 0
foreach cell $top_cells {
  set gate [string match ICG* [get_property $cell ref_name]]
  if {[clock_cell $cell]} {
    lappend top_clock $cell
    incr gates $gate
  } elseif {$gate} {
    fail "the clock gate [get_full_name $cell] drives no clock"
  } else {
    lappend top_logic $cell
  }
}
set kinds [dict create]
set dummies 0
foreach cell $top_clock {
  dict incr kinds [regsub {x.*$} [get_property $cell ref_name] ""]
  set driven 0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    incr driven [expr {[$pin net] ne "NULL"}]
  }
  incr dummies [expr {$driven == 0}]
}
foreach {name cells} [list top_logic $top_logic top_clock $top_clock] {
  if {[llength $cells] == 0} {
    fail "no cells in $name"
  }
}
if {$gates == 0} {
  fail "no clock gates in the top's clock tree"
}

# the SDC's clock period, which scripts/power_report.py checks against the simulation
set clock [get_clocks -quiet core_clk]
if {[llength $clock] != 1} {
  fail "no clock core_clk in constraints/sge_top.func.sdc"
}
set period [sta::time_ui_sta [get_property $clock period]]

# power by part, each as internal, switching, leakage and total
proc power_of {cells} {
  set sum {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set sum [lmap a $sum b [sta::instance_power $cell [sta::cmd_scene]] {expr {$a + $b}}]
  }
  return $sum
}
set design_groups [sta::design_power [sta::cmd_scene]]
if {[llength $design_groups] != 24} {
  fail "design_power gives [llength $design_groups] figures, not 24"
}
set design [lrange $design_groups 0 3]
set parts [list top_logic [power_of $top_logic] top_clock [power_of $top_clock] sram [power_of $macros]]
set lines {}
set sum [lindex $parts 1]
foreach {name power} [lrange $parts 2 end] {
  set sum [lmap a $sum b $power {expr {$a + $b}}]
}
for {set t 0} {$t < $tiles} {incr t} {
  set power [sta::instance_power [get_cells u_tile_$t] [sta::cmd_scene]]
  set sum [lmap a $sum b $power {expr {$a + $b}}]
  lappend lines "tile $t $power"
}
foreach {name power} $parts {
  lappend lines "$name $power"
}
foreach kind {internal switching leakage total} a $sum b $design {
  if {![string is double -strict $b] || abs($a - $b) > 1e-3 * [lindex $design 3]} {
    fail "the parts add up to $a W of $kind power against $b W for the design"
  }
}
lappend lines "design $design"
foreach name {sequential combinational clock macro pad} index {1 2 3 4 5} {
  lappend lines "design_$name [lrange $design_groups [expr {4 * $index}] [expr {4 * $index + 3}]]"
}
lappend lines "cells top_logic [llength $top_logic]" "cells top_clock [llength $top_clock]" "cells top_gates $gates" \
  "cells top_dummies $dummies" "cells sram [llength $macros]" "clock_kinds $kinds"
lappend lines "period $period" "enable $enable"
lappend lines {*}$coverage
lappend lines "unannotated_drivers $count $top_unannotated $partial"
set file [open $out/power_$load.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "POWER LOAD DONE"
