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

# FREE POINTS
# Candidates lie on a grid of about 16 points a group over the core, less
# those inside a macro or within 4 um of one. The groups take the free
# points one at a time, each the farthest from those already taken, so
# that they spread evenly over whatever space the macros leave.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set keep_out [expr {4 * $micron}]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {sqrt(double($width) * $height / (16 * $groups))}]
set columns [expr {max(1, int($width / $pitch))}]
set rows [expr {max(1, int($height / $pitch))}]
set free {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]
    set inside 0
    foreach box $blocks {
      if {$x > [$box xMin] - $keep_out && $x < [$box xMax] + $keep_out &&
          $y > [$box yMin] - $keep_out && $y < [$box yMax] + $keep_out} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend free [list $x $y]
    }
  }
}
if {[llength $free] < $groups} {
  utl::error FLW 972 "Only [llength $free] free points for $groups spare groups"
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set distances {}
foreach point $free {
  lassign $point x y
  lappend distances [expr {-hypot($x - $centre_x, $y - $centre_y)}]
}
set points {}
for {set group 0} {$group < $groups} {incr group} {
  set best 0
  for {set index 1} {$index < [llength $free]} {incr index} {
    if {[lindex $distances $index] > [lindex $distances $best]} {
      set best $index
    }
  }
  set chosen [lindex $free $best]
  lappend points $chosen
  lassign $chosen chosen_x chosen_y
  for {set index 0} {$index < [llength $free]} {incr index} {
    lassign [lindex $free $index] x y
    set distance [expr {hypot($x - $chosen_x, $y - $chosen_y)}]
    if {$group == 0 || $distance < [lindex $distances $index]} {
      lset distances $index $distance
    }
  }
  lset distances $best -1
}

# GROUPS
set site [expr {round(0.054 * $micron)}]
set row_height [expr {round(0.27 * $micron)}]
set listing [open $::env(REPORTS_DIR)/spares.rpt w]
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $points $group] x y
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
