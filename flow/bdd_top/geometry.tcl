# Positions are kept on a 0.432 um grid in x (sites and M5 tracks) and a
# 2.16 um grid in y (rows and M4 tracks), so that every channel and SRAM
# pin meets the top's tracks. The flow sources this inside a procedure, so
# the sizes live in the global namespace.
set ::grid_x 0.432
set ::grid_y 2.16
set ::side_margin [expr {12 * $::grid_x}]
set ::channel_gap [expr {24 * $::grid_x}]
set ::corridor [expr {7 * $::grid_y}]
set ::north_margin [expr {3 * $::grid_y}]
set ::pin_gap 16.0

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 931 "No master $name"
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

# West edge of channel c, and of bank b's four SRAMs, in um. Bank b stands
# above channel b, its two facing pairs at the channel's outer edges.
proc channel_x {c} {
  lassign [master_size bdd_channel] width
  return [expr {$::side_margin + $c * ($width + $::channel_gap)}]
}

proc sram_x {b k} {
  lassign [master_size bdd_channel] width
  lassign [master_size fakeram_256x128] sram
  set left [channel_x $b]
  switch $k {
    0 { return $left }
    1 { return [expr {$left + $sram + $::pin_gap}] }
    2 { return [expr {$left + $width - 2 * $sram - $::pin_gap}] }
    3 { return [expr {$left + $width - $sram}] }
  }
}
