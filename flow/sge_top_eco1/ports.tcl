# Nets in the logic behind an output port and in the logic after an input port, up to the first
# register. The APB inputs are left out, because their decode changes anyway.
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL)} [$master getName]]}]
}

proc mark_port_facing {} {
  global port_facing
  set db_block [ord::get_db_block]
  set port_facing [dict create]
  set queue {}
  foreach bterm [$db_block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && ($name in {psel penable pwrite scan_en core_clk pclk} || [regexp {^(paddr|pwdata)\[} $name])} continue
    lappend queue [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $queue]} {
    lassign [lindex $queue end] net direction
    set queue [lrange $queue 0 end-1]
    if {[dict exists $port_facing "$direction [$net getName]"]} continue
    dict set port_facing "$direction [$net getName]" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![combinational $inst]} continue
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] INPUT] }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend queue [list [$in getNet] OUTPUT] }
        }
      }
    }
  }
  utl::info FLW 112 "[dict size $port_facing] nets on port paths"
}

proc facing {net} {
  global port_facing
  return [expr {[dict exists $port_facing "INPUT [$net getName]"] || [dict exists $port_facing "OUTPUT [$net getName]"]}]
}
