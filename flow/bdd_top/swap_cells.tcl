# THRESHOLD-VOLTAGE SWAPS
# Applies the list that flat timing chose (instance and new cell a line).
# A swap keeps the cell's outline and pin shapes, so neither placement nor
# routing changes.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(BDD_CHECK_DB)

set db [ord::get_db]
set block [ord::get_db_block]

proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

set stream [open $::env(BDD_SWAPS)]
set swaps [split [string trim [read $stream]] \n]
close $stream

set count 0
foreach line $swaps {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    utl::error FLW 991 "Unread line in the swap list: $line"
  }
  lassign $line name cell
  set inst [$block findInst $name]
  set master [$db findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 992 "Swap of $name to $cell: no such instance or cell"
  }
  if {[pin_shapes [$inst getMaster]] ne [pin_shapes $master]} {
    utl::error FLW 993 "Swap of $name from [[$inst getMaster] getName] to $cell changes its outline or pins"
  }
  $inst swapMaster $master
  incr count
}
utl::info FLW 994 "Threshold-voltage swaps applied: $count"

write_db $::env(BDD_SWAPPED_DB)
