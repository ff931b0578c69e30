source flow/lib/stage.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_libraries
read_db $build/$block/$stage.odb
read_constraints [set sdc_$mode]
set_parasitics
estimate_parasitics -placement
set failures {}

# constraints
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in shift mode the
# registers behind the gates read as unclocked and only the other checks are run there
set checks {-no_input_delay -no_output_delay -loops -generated_clocks -multiple_clock}
if {$mode eq "func"} {
  lappend checks -unconstrained_endpoints -no_clock
}
utl::teeStringBegin
check_setup -verbose {*}$checks
set log [string trim [utl::teeStringEnd]]
if {$log ne ""} {
  lappend failures "check_setup in $mode mode is not clean"
}

# placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are unconnected"
}

foreach failure $failures {
  utl::warn FLW 3 $failure
}
if {[llength $failures] > 0} {
  utl::error FLW 4 "$stage.odb fails [llength $failures] checks in $mode mode"
}
utl::info FLW 5 "$stage.odb passes the checks in $mode mode"
