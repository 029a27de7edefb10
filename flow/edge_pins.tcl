# Pins on a north or south edge on M5 tracks, spread evenly from start to
# end (um) in the order given. Every pin is fixed, so the flow's own pin
# placer leaves it alone.
proc place_edge_pins {names edge start end} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set track 0.048
  set offset 0.012
  set depth 0.192
  if {$edge eq "north"} {
    set y [expr {double([$die yMax]) / $micron - $depth / 2}]
  } else {
    set y [expr {double([$die yMin]) / $micron + $depth / 2}]
  }

  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  if {$count > 1 && $step < 2 * $track} {
    utl::error FLW 911 "[llength $names] pins do not fit on the $edge edge between $start and $end um"
  }
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $track) * $track}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $depth]
    incr index
  }
}

# Port names of a bus or a single port, least significant bit first.
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}
