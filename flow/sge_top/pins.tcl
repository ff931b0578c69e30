# Pins of a group are spread evenly over a span of their edge in bit order, alternating between two layers
# so that neighbours on the die edge sit on different metals.
proc spread {names edge low high layers} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bits {name low count} {
  set names {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# west: clock, reset and both handshakes through the middle gap of the sram stack, where the sequencer and
# fill control sit, the activation slice around them and the fill data to the south
set middle [expr {$margin + $core_height / 2}]
set offset -1.92
foreach name {wfill_ready wfill_valid core_clk core_rst_n act_valid act_ready} {
  place_pin -pin_name $name -layer M4 -location [list 0 [expr {$middle + $offset}]] -force_to_die_boundary
  set offset [expr {$offset + 0.96}]
}
set activations [port_names act_data*]
set half [expr {[llength $activations] / 2}]
spread [lrange $activations 0 [expr {$half - 1}]] west [expr {$middle - 70}] [expr {$middle - 4}] {M4 M6}
spread [lrange $activations $half end] west [expr {$middle + 4}] [expr {$middle + 70}] {M4 M6}
spread [port_names wfill_data*] west [expr {$margin + 8}] [expr {$margin + 50}] {M4 M6}

# east: the lanes and flags of each tile row leave beside that row
set lane_bits 0
foreach mterm [$tile_master getMTerms] {
  if {[string match psum_data* [$mterm getName]]} { incr lane_bits }
}
for {set row 0} {$row < $array_rows} {incr row} {
  set first_tile [expr {$row * $array_columns}]
  set names [concat [bits psum_data [expr {$first_tile * $lane_bits}] [expr {$array_columns * $lane_bits}]] \
    [bits fault_flag $first_tile $array_columns]]
  if {$row == $array_rows / 2} { lappend names psum_valid }
  set top [expr {$core_top - $row * $row_pitch}]
  spread $names east [expr {$top - $tile_height + 1}] [expr {$top - 1}] {M4 M6}
}

# north-west: apb and interrupt
set apb [concat pclk presetn psel penable pwrite [port_names paddr*] [port_names pwdata*] [port_names prdata*] pready pslverr irq]
spread $apb north [expr {$margin + 2}] [expr {$margin + $west_strip - 2}] {M5 M7}

# south-west: scan
spread [concat scan_en [port_names scan_in*] [port_names scan_out*]] south [expr {$margin + 2}] [expr {$margin + 30}] {M5 M7}
