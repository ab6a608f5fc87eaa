# Pin placement procedures

# List the bits low to high of a bus
proc bus_bits { name low high } {
  set bits {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Snap a coordinate in um to the nearest track of a layer
proc snap_to_track { layer axis coordinate } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $axis == "x" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step [expr { [lindex $tracks 1] - $origin }]
  set index [expr { round((round($coordinate * $dbu) - $origin) / double($step)) }]
  return [expr { double($origin + $index * $step) / $dbu }]
}

# Place one pin on a side of the die at a position along that side
proc place_side_pin { port side along } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if { $side in {north south} } {
    set layer $::env(PIN_LAYER_V)
    set along [snap_to_track $layer x $along]
  } else {
    set layer $::env(PIN_LAYER_H)
    set along [snap_to_track $layer y $along]
  }
  set width [expr { double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu }]
  set depth [expr { 8 * $width }]
  switch $side {
    north {
      set location [list $along [expr { [$die yMax] / double($dbu) - $depth / 2 }]]
      set size [list $width $depth]
    }
    south {
      set location [list $along [expr { [$die yMin] / double($dbu) + $depth / 2 }]]
      set size [list $width $depth]
    }
    east {
      set location [list [expr { [$die xMax] / double($dbu) - $depth / 2 }] $along]
      set size [list $depth $width]
    }
    west {
      set location [list [expr { [$die xMin] / double($dbu) + $depth / 2 }] $along]
      set size [list $depth $width]
    }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
}

# Spread ports in order along a side, from low to high in um
proc place_pin_row { ports side low high } {
  set count [llength $ports]
  set spacing [expr { ($high - $low) / double($count) }]
  set index 0
  foreach port $ports {
    place_side_pin $port $side [expr { $low + ($index + 0.5) * $spacing }]
    incr index
  }
  puts [format "Placed %d pins on the %s side from %.2f to %.2f um, %.3f um apart" \
    $count $side $low $high $spacing]
}
