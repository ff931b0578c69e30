source flow/lib/stage.tcl
package require json
set ::clock_tree_built 1
read_libraries
read_db $build/sge_top/final.odb
set db_block [ord::get_db_block]
set eco $build/$block
set reports $eco/reports
file mkdir $reports

set file [open $eco/patch.json]
set patch [json::json2dict [read $file]]
close $file

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 101 "no master $name"
  }
  return $found
}

proc instance {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    utl::error FLW 102 "the frozen database has no cell $name"
  }
  return $found
}

# fill comes back after routing
set fill 0
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
utl::info FLW 103 "$fill fill cells removed"

# A released net gets its new loads behind a tap buffer at its driver. Its driver then sees one
# input pin more, and the paths and port arcs through it keep the load that they were signed off
# with, while repair works on the tap's own net.

set taps [dict create]
proc tapped {net} {
  global taps db_block
  set name [$net getName]
  if {![dict exists $taps $name]} {
    set index [dict size $taps]
    set tap [odb::dbInst_create $db_block [master BUFx2_ASAP7_75t_L] eco1_tap_$index]
    set out [odb::dbNet_create $db_block eco1_tap_net_$index]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $out
    dict set taps $name $out
  }
  return [dict get $taps $name]
}

# an input port's logic hangs on the net behind its port buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 104 "no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach out [[[lindex $loads 0] getInst] getITerms] {
      if {[$out isOutputSignal]} {
        return [$out getNet]
      }
    }
  }
  return $net
}

# new nets first, then each reference of the patch resolved to a net of the database
dict for {name -} [dict create {*}[concat {*}[lmap net [dict get $patch new_nets] {list $net 1}]]] {
  if {[$db_block findNet $name] ne "NULL"} {
    utl::error FLW 105 "net $name is already in the frozen database"
  }
  odb::dbNet_create $db_block $name
}

set pending {}
proc resolve {reference} {
  global db_block
  switch [dict get $reference kind] {
    new {
      return [$db_block findNet [dict get $reference name]]
    }
    frozen {
      set net [$db_block findNet [dict get $reference name]]
      if {$net eq "NULL"} {
        utl::error FLW 106 "no net [dict get $reference name] in the frozen database"
      }
      return [tapped $net]
    }
    output {
      set iterm [[instance [dict get $reference cell]] findITerm [dict get $reference pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 107 "no net on [dict get $reference cell]/[dict get $reference pin]"
      }
      return [tapped [$iterm getNet]]
    }
    port {
      return [tapped [port_net [dict get $reference name]]]
    }
    clock - scan_enable {
      # joined to the nearest leaf once the cell is placed
      return ""
    }
  }
  utl::error FLW 108 "reference $reference not understood"
}

proc connect {inst pin reference} {
  global pending
  set net [resolve $reference]
  if {$net eq ""} {
    lappend pending [list $inst $pin [dict get $reference kind]]
    return
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 109 "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# new gates, and new registers as scan flops
set added 0
dict for {name cell} [dict get $patch new_cells] {
  set inst [odb::dbInst_create $db_block [master [dict get $cell master]] $name]
  dict for {pin reference} [dict get $cell pins] {
    connect $inst $pin $reference
  }
  incr added
}
dict for {name cell} [dict get $patch new_registers] {
  set kind [dict get $cell master]
  if {[regexp {^DFFHQNx1_ASAP7_75t_(.+)$} $kind -> vt]} {
    set kind SDFHx1_ASAP7_75t_$vt
  } elseif {![regexp {^ICGx} $kind]} {
    utl::error FLW 110 "new register $name is a $kind"
  }
  set inst [odb::dbInst_create $db_block [master $kind] $name]
  dict for {pin reference} [dict get $cell pins] {
    connect $inst $pin $reference
  }
  if {[regexp {^SDFH} $kind]} {
    lappend pending [list $inst SE scan_enable] [list $inst SI chain]
  }
  incr added
}

# changed pins of released cells move to their new cones
set moved_pins 0
set dropped {}
foreach edit [dict get $patch reconnect] {
  set iterm [[instance [dict get $edit cell]] findITerm [dict get $edit pin]]
  set old [$iterm getNet]
  $iterm disconnect
  lappend dropped $old
  $iterm connect [resolve [dict get $edit net]]
  incr moved_pins
}

# sweep the gates that drive nothing any more
set swept {}
set empty_nets {}
while {[llength $dropped]} {
  set next {}
  foreach net [lsort -unique $dropped] {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL)} $kind]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
      lappend swept "[$inst getName] $kind"
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
      lappend empty_nets $net
    }
  }
  set dropped $next
}

set file [open $reports/eco1_netlist.txt w]
puts $file "added [expr {$added + [dict size $taps]}] (patch $added, taps [dict size $taps])"
puts $file "reconnected pins $moved_pins"
puts $file "swept [llength $swept]"
foreach line $swept {
  puts $file "swept $line"
}
foreach {name net} $taps {
  puts $file "tap $name"
}
foreach item $pending {
  lassign $item inst pin kind
  puts $file "pending [$inst getName] $pin $kind"
}
close $file
utl::info FLW 111 "[expr {$added + [dict size $taps]}] cells added ([dict size $taps] taps), $moved_pins pins reconnected, [llength $swept] gates swept"

write_db $eco/eco1_netlist.odb
