# SPARE CELLS
# Groups of gates and flops for metal-only changes, about BDD_SPARE_SHARE
# of the placed cells, on a grid over the free core after global placement
# and after the scan chains are stitched, so that no spare flop joins a
# chain. Every input is tied low by the group's own tie cell. The gates and
# ties are dont_touch, and the flops are left free, since the tree builder
# stops on a dont_touch flop.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_kinds {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R
  BUFx4_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach kind $spare_kinds {
  if {[$db findMaster $kind] eq "NULL"} {
    utl::error FLW 970 "No master $kind for the spare cells"
  }
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    incr placed
  }
}
set groups [expr {max(1, round($placed * $::env(BDD_SPARE_SHARE) / [llength $spare_kinds]))}]

# FREE GRID POINTS
# Points inside a macro or within 4 um of one are dropped. The grid is made
# finer until it has enough free points, which are then taken at an even
# stride, so that the groups spread over the whole core.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set keep_out [expr {4 * $micron}]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, int(ceil(sqrt($groups * double($width) / $height))))}]
while 1 {
  set rows [expr {max(1, int(ceil(double($columns) * $height / $width)))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $width / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]
      set free 1
      foreach box $blocks {
        if {$x > [$box xMin] - $keep_out && $x < [$box xMax] + $keep_out &&
            $y > [$box yMin] - $keep_out && $y < [$box yMax] + $keep_out} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $groups} break
  incr columns
}
set stride [expr {double([llength $points]) / $groups}]

# GROUPS
set site [expr {round(0.054 * $micron)}]
set row_height [expr {round(0.27 * $micron)}]
set listing [open $::env(REPORTS_DIR)/spares.rpt w]
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $points [expr {int($group * $stride)}]] x y
  set tie [odb::dbInst_create $block $tie_master spare${group}_tie]
  set tie_net [odb::dbNet_create $block spare${group}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set index 0
  foreach kind $spare_kinds {
    set cell [odb::dbInst_create $block [$db findMaster $kind] spare${group}_[incr index]]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $cell
  }
  set cell_x [expr {$x / $site * $site}]
  foreach cell $cells {
    $cell setLocation $cell_x [expr {$y / $row_height * $row_height}]
    $cell setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [[$cell getMaster] getWidth]}]
  }
  puts $listing [format "spare%-4d %9.3f %9.3f" $group [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
close $listing

# Supplies first, since global_connect skips dont_touch cells.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 971 "Spare cells: $groups groups of [llength $spare_kinds] cells and a tie, over $placed placed cells"
