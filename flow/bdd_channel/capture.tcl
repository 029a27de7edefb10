# CAPTURE FLOPS
# Each capture flop is fixed on the rows right above its lane's pin before
# global placement, so that it stays within 10 um of the pin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $micron)}]
set row [expr {round(0.27 * $micron)}]

proc overlaps {x y width height} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $y + $height && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {![regexp {u_rx_capture/(rise|fall)_(data_q\\?\[(\d)\\?\]|marker_q)} [$inst getName] -> edge field bit]} {
    continue
  }
  set pin [$block findBTerm [expr {$bit eq "" ? "rx_frame" : "rx_data\[$bit\]"}]]
  set target [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set placed 0
  for {set level 0} {$level < 8 && !$placed} {incr level} {
    set y [expr {[$core yMin] + $level * $row}]
    foreach shift {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8} {
      set x [expr {[$core xMin] + (($target - [$core xMin]) / $site + $shift * 4) * $site - $width / 2 / $site * $site}]
      if {![overlaps $x $y $width $row]} {
        foreach site_row [$block getRows] {
          if {[[$site_row getBBox] yMin] == $y} {
            $inst setOrient [$site_row getOrient]
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    utl::error FLW 913 "No place for [$inst getName] next to its pin"
  }
}
