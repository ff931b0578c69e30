# Standard-cell power of both levels at the bench's three loads, and the two power ratios
# (Manaslu-SGE specification, Clock gating and power).
#
# Run by scripts/power_ratios.sh, which simulates the bench and passes everything through the
# environment. Each load's VCD is renamed to the netlists' pins by scripts/power_vcd.py and read
# with read_vcd, so that each tile instance gets its own activity. The SRAMs are reported apart
# and are in neither ratio.

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set out [env_or POWER_OUT build/power]
set tile_netlist [env_or TILE_NETLIST build/sge_tile/final.v]
set top_netlist [env_or TOP_NETLIST build/sge_top/final.v]
set tile_spef [env_or TILE_SPEF build/sge_tile/eco.spef]
set top_spef [env_or TOP_SPEF build/sge_top/route.spef]
set development [env_or POWER_DEVELOPMENT 0]
set dut_scope [env_or DUT_SCOPE sge_tb/dut]
set windows_file [env_or POWER_WINDOWS $out/windows.txt]
set tiles 12
set srams 8
set loads {workload idle four_tiles}
set limits [dict create idle 0.15 four_tiles 0.45]
# share of each level's flops that must map to a variable of the VCD
set min_flops 0.95

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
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

# inputs
source flow/lib/platform.tcl
set liberty [liberty_files typical {L SL}]
set fakeram $platform_dir/lib/NLDM/fakeram_256x64.lib
lappend liberty $fakeram
foreach file [concat $liberty [list $tile_netlist $top_netlist $tile_spef $windows_file]] {
  if {![file isfile $file]} {
    fail "missing input $file[expr {[string match build/lib/* $file] ? " (make libs unpacks it)" : ""}]"
  }
}
if {$top_spef eq ""} {
  if {!$development} {
    fail "no top SPEF given; only a development run may leave it out"
  }
} elseif {![file isfile $top_spef]} {
  fail "missing input $top_spef"
}

# the windows, one line a load: NAME FROM_NS TO_NS VCD
set windows [dict create]
set file [open $windows_file]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
    fail "$windows_file: cannot read the line '$line'"
  }
  lassign $line name from to vcd
  if {![file isfile $vcd]} {
    fail "missing VCD $vcd of load $name"
  }
  dict set windows $name [list $from $to $vcd]
}
close $file
foreach load $loads {
  if {![dict exists $windows $load]} {
    fail "$windows_file has no window for $load"
  }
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
set parasitics_note "$count drivers without parasitics, [expr {[dict exists $unannotated top] ? [llength [dict get $unannotated top]] : 0}] of them at the top with loads, $partial partly annotated"
puts $parasitics_note

# the pins that the VCD can drive, by level
set groups [list top]
for {set t 0} {$t < $tiles} {incr t} {
  lappend groups u_tile_$t
}

set flops [get_cells -hierarchical -quiet -filter "ref_name =~ DFF*"]
set flops [concat $flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]]
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeram_256x64"]
if {[llength $macros] != $srams} {
  fail "[llength $macros] SRAMs in the netlist, expected $srams"
}
foreach macro $macros {
  if {[group_of [get_full_name $macro]] ne "top"} {
    fail "SRAM [get_full_name $macro] inside a tile"
  }
}
set mapped_pins {}
set pin_list $out/netlist_pins.txt
set file [open $pin_list w]
foreach pin [get_pins -of_objects $flops -filter "direction == output"] {
  set name [get_full_name $pin]
  puts $file "flop [group_of $name] $name"
  lappend mapped_pins $pin
}
foreach pin [get_pins -of_objects [concat $gates $macros]] {
  if {[get_property $pin direction] eq "internal"} continue
  set name [get_full_name $pin]
  puts $file "cell [group_of $name] $name"
  lappend mapped_pins $pin
}
foreach port [get_ports *] {
  puts $file "port top [get_full_name $port]"
  lappend mapped_pins [sta::get_port_pin $port]
}
close $file
set flop_count [dict create]
foreach flop $flops {
  dict incr flop_count [group_of [get_full_name $flop]]
}
foreach group $groups {
  if {![dict exists $flop_count $group]} {
    fail "no flops in $group"
  }
}

# the cells of each part
set top_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell ref_name] ne "fakeram_256x64"} {
    lappend top_cells $cell
  }
}

proc power_of {cells} {
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  return $sum
}

# the fraction of the window in which a signal is high, from the activity of its pin; a flop's QN
# carries the inverse of its register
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

# the tiles that each load runs, from the case files
proc case_tiles {name} {
  set file [open tests/cases/$name.cfg.hex]
  set words [split [string trim [read $file]] \n]
  close $file
  if {[llength $words] != 6 || ![scan [lindex $words 3] %x enable]} {
    fail "cannot read TILE_EN from tests/cases/$name.cfg.hex"
  }
  return $enable
}
set running [dict create workload [case_tiles workload] idle 0 four_tiles [case_tiles four_tiles]]

# each load
set results [dict create]
set annotation [dict create]
set coverage {}
foreach load $loads {
  lassign [dict get $windows $load] from to vcd
  foreach pin $mapped_pins {
    sta::unset_power_pin_activity $pin
  }
  set renamed $out/$load.netlist.vcd
  if {[catch {exec python3 scripts/power_vcd.py --vcd $vcd --scope $dut_scope --pins $pin_list \
                 --from-ns $from --to-ns $to --out $renamed --unmapped $out/$load.unmapped.txt \
                 --min-flops $min_flops} text]} {
    puts $text
    fail "$load: the VCD could not be renamed to the netlist"
  }
  puts $text
  set mapped 0
  foreach {- group kind count total} [regexp -all -inline -line {^MAPPED (\S+) (\S+) (\d+) (\d+)$} $text] {
    incr mapped $count
    lappend coverage [list $load $group $kind $count $total]
  }
  if {$mapped == 0} {
    fail "$load: no netlist pin maps to the VCD"
  }
  set log [captured {read_vcd -scope $dut_scope $renamed}]
  if {![regexp {Annotated (\d+) pin activities} $log -> annotated]} {
    puts $log
    fail "$load: read_vcd gave no annotation count"
  }
  if {[regexp -line {^Warning.*$} $log line]} {
    fail "$load: read_vcd: $line"
  }
  set report [captured {report_activity_annotation}]
  if {![regexp -line {^vcd\s+(\d+)$} $report -> from_vcd] || ![regexp -line {^unannotated\s+(\d+)$} $report -> unannotated]} {
    puts $report
    fail "$load: report_activity_annotation has no vcd or unannotated line"
  }
  puts "$load: $from_vcd pins annotated from the VCD of $mapped mapped, $unannotated pins left to propagation"
  dict set annotation $load [list $from_vcd $unannotated]
  if {$annotated != $mapped || $from_vcd != $mapped} {
    fail "$load: read_vcd annotated $annotated pins and the report counts $from_vcd, but $mapped were mapped"
  }

  # the load's activity: input valid at the top and in each tile
  set enable [dict get $running $load]
  set port_valid [high_fraction [sta::get_port_pin [get_ports act_valid]] act_valid]
  for {set t 0} {$t < $tiles} {incr t} {
    set tile_valid [high_fraction [get_pins -quiet u_tile_$t/t0_valid_reg/QN] u_tile_$t/t0_valid_reg/QN]
    if {($enable >> $t) & 1} {
      if {$tile_valid < 0.9} {
        fail "$load: tile $t is enabled and has valid input in [format %.1f [expr {100 * $tile_valid}]] % of the window"
      }
    } elseif {$tile_valid != 0.0} {
      fail "$load: tile $t is not enabled and has valid input in [format %.1f [expr {100 * $tile_valid}]] % of the window"
    }
  }
  if {($enable == 0) != ($port_valid == 0.0) || ($enable != 0 && $port_valid < 0.9)} {
    fail "$load: act_valid is high in [format %.1f [expr {100 * $port_valid}]] % of the window"
  }

  # power by part
  lassign [sta::design_power [sta::cmd_scene]] - - - design
  set top [power_of $top_cells]
  set sram [power_of $macros]
  set tile_sum 0.0
  set per_tile {}
  for {set t 0} {$t < $tiles} {incr t} {
    set power [lindex [sta::instance_power [get_cells u_tile_$t] [sta::cmd_scene]] 3]
    lappend per_tile $power
    set tile_sum [expr {$tile_sum + $power}]
  }
  set cells [expr {$top + $tile_sum}]
  if {![string is double -strict $design] || abs($cells + $sram - $design) > 1e-3 * $design} {
    fail "$load: the parts add up to [mw [expr {$cells + $sram}]] mW against [mw $design] mW for the design"
  }
  dict set results $load [dict create top $top tiles $tile_sum per_tile $per_tile cells $cells sram $sram]
}

# ratios and the table
set full [dict get $results workload cells]
if {!($full > 0.0)} {
  fail "the workload's standard-cell power is [mw $full] mW"
}
set lines {}
lappend lines "Manaslu-SGE standard-cell power at the bench's loads (TT, LVT and SLVT libraries)"
lappend lines "top netlist $top_netlist"
lappend lines "tile netlist $tile_netlist, parasitics $tile_spef in each of the $tiles instances"
lappend lines "top parasitics [expr {$top_spef eq "" ? "none (development run)" : $top_spef}]"
lappend lines "parasitics: $parasitics_note"
foreach load $loads {
  lassign [dict get $windows $load] from to
  lappend lines "window $load [format %.3f $from] to [format %.3f $to] ns ([format %.3f [expr {$to - $from}]] ns)"
}
lappend lines ""
lappend lines "activity from the VCD (mapped of netlist pins)"
lappend lines [format "%-11s %-10s %-5s %8s %8s" load level kind mapped pins]
foreach row $coverage {
  lappend lines [format "%-11s %-10s %-5s %8d %8d" {*}$row]
}
foreach load $loads {
  lassign [dict get $annotation $load] from_vcd unannotated
  lappend lines "$load: $from_vcd pins annotated from the VCD, $unannotated propagated by the power analysis"
}
lappend lines "The VCD annotates the top's ports and the pins of flops, clock gates and SRAMs. The other cells'"
lappend lines "activity is propagated from them as if their inputs were independent and toggled at different times."
lappend lines ""
lappend lines "power in mW"
set header [format "%-11s %9s %9s %9s %9s" load top tiles cells sram]
for {set t 0} {$t < $tiles} {incr t} {
  append header [format " %7s" tile$t]
}
lappend lines $header
foreach load $loads {
  set row [dict get $results $load]
  set text [format "%-11s %9s %9s %9s %9s" $load [mw [dict get $row top]] [mw [dict get $row tiles]] \
              [mw [dict get $row cells]] [mw [dict get $row sram]]]
  foreach power [dict get $row per_tile] {
    append text [format " %7s" [mw $power]]
  }
  lappend lines $text
}
lappend lines ""
set failed 0
foreach load {idle four_tiles} {
  set ratio [expr {[dict get $results $load cells] / $full}]
  set limit [dict get $limits $load]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend lines [format "ratio %-10s %6.2f %% of workload, limit %2.0f %%: %s" $load [expr {100 * $ratio}] [expr {100 * $limit}] $verdict]
}
if {$development} {
  lappend lines "DEVELOPMENT RUN: not the final netlists with their parasitics, and no result"
}
set file [open $out/ratios.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} {
  fail "$failed power ratios over their limits, see $out/ratios.rpt"
}
puts [expr {$development ? "POWER RATIOS DEVELOPMENT" : "POWER RATIOS PASS"}]
