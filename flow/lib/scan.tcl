# the flow's scan_replace fails on ASAP7, and swapMaster refuses masters with other pins,
# so each flop is created again under its own name
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    # SI takes the flop's own QN until the chains are stitched, which gives it the load of a chain
    [$flop findITerm SI] connect [dict get $nets QN]
    incr count
  }
  utl::info FLW 2 "$count flops swapped to scan flops"
}
