read_db $::env(BDD_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(BDD_DB)"
}
set level [$block getName]
set micron [$block getDbUnitsPerMicron]
proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::micron / $::micron}]
}

# CELLS
# Taps, fill and decaps are physical only and left out of every figure.
set cells 0
set cell_area 0.0
set slvt 0
set slvt_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $size}]
  }
}
if {$cells == 0} {
  error "no standard cells in $::env(BDD_DB)"
}

# MACROS AND BLOCKAGES
# Blockages often cover a macro and its halo, so the union of all boxes
# inside the core is taken, strip by strip.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clipped {}
set edges {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend edges $x0 $x1
  }
}
set edges [lsort -integer -unique $edges]
set covered 0.0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set spans {}
  foreach box $clipped {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right} {
      lappend spans [list $y0 $y1]
    }
  }
  set top -1
  set length 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    set y0 [expr {max($y0, $top)}]
    if {$y1 > $y0} {
      incr length [expr {$y1 - $y0}]
      set top $y1
    }
  }
  set covered [expr {$covered + double($right - $left) * $length / $micron / $micron}]
}
set free [expr {[area $core] - $covered}]

# RESULTS
set utilization [expr {100.0 * $cell_area / $free}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set slvt_area_share [expr {100.0 * $slvt_area / $cell_area}]
puts [format "%-12s %8s %10s %10s %10s %6s %8s %8s" level cells cell_um2 core_um2 excluded_um2 util slvt slvt_area]
puts [format "%-12s %8d %10.1f %10.1f %10.1f %5.1f%% %7.1f%% %7.1f%%" $level $cells $cell_area [area $core] $covered $utilization $slvt_share $slvt_area_share]

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::level $text"
}
verdict [expr {$unplaced == 0}] "$unplaced standard cells unplaced"
if {$::env(BDD_UTILIZATION_MAX) ne ""} {
  verdict [expr {$utilization <= 100.0 * $::env(BDD_UTILIZATION_MAX)}] \
    [format "utilization %.1f%%, at most %.1f%%" $utilization [expr {100.0 * $::env(BDD_UTILIZATION_MAX)}]]
} else {
  puts [format "note %s utilization %.1f%%, no limit at this level" $level $utilization]
}
verdict [expr {$slvt_share <= 100.0 * $::env(BDD_SLVT_MAX)}] \
  [format "SLVT %d of %d cells (%.1f%%, %.1f%% of the area), at most %.1f%% of cells" \
    $slvt $cells $slvt_share $slvt_area_share [expr {100.0 * $::env(BDD_SLVT_MAX)}]]
puts "DONE $level"
