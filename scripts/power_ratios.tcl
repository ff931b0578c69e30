# Standard-cell power of both levels at one of the bench's loads. Run by scripts/power_ratios.sh
# once per load, with the top's VCD for the top's own cells and one replay VCD for each tile
# instance. The figures go to $POWER_OUT/power_<load>.txt, and scripts/power_report.py forms the
# ratios from them.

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

# power by part
proc power_of {cells} {
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  return $sum
}
lassign [sta::design_power [sta::cmd_scene]] - - - design
set top [power_of $top_cells]
set sram [power_of $macros]
set lines {}
set tile_sum 0.0
for {set t 0} {$t < $tiles} {incr t} {
  set power [lindex [sta::instance_power [get_cells u_tile_$t] [sta::cmd_scene]] 3]
  set tile_sum [expr {$tile_sum + $power}]
  lappend lines "tile $t $power"
}
if {![string is double -strict $design] || abs($top + $tile_sum + $sram - $design) > 1e-3 * $design} {
  fail "the parts add up to [expr {$top + $tile_sum + $sram}] W against $design W for the design"
}
lappend lines "top $top" "sram $sram" "design $design" "enable $enable"
lappend lines {*}$coverage
lappend lines "unannotated_drivers $count $top_unannotated $partial"
set file [open $out/power_$load.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "POWER LOAD DONE"
