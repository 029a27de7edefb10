source $::env(BDD_FLOW)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CELL AREA AFTER SCAN
set logic 0.0
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan [$db findMaster $twin]
    set scan_area [expr {double([$scan getWidth]) * [$scan getHeight] / $micron / $micron}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    set area $scan_area
    incr flops
  }
  set logic [expr {$logic + $area}]
}

# OUTLINE
# The outline is fixed at its RTL-freeze values (BDD_CHANNEL_DIE, in the
# flow settings), so that a later netlist change cannot move it. The width
# follows the bank pitch of the top, on a grid that keeps the channel's
# sites and M5 tracks aligned wherever the top places it. The derivation
# that set it at freeze, the scanned cell area at the target utilization,
# is still worked out and reported beside it.
set utilization $::env(BDD_UTILIZATION)
set grid 0.432
set row 0.27
set margin 1.08
lassign $::env(BDD_CHANNEL_DIE) width height
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
if {abs($width / $grid - round($width / $grid)) > 1e-6 || abs($core_height / $row - round($core_height / $row)) > 1e-6} {
  utl::error FLW 904 "outline $width x $height is off the site and track grid"
}
set derived_rows [expr {int(ceil($logic / $utilization / $core_width / $row))}]
set derived_height [expr {$derived_rows * $row + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]

set report [open $::env(REPORTS_DIR)/outline.rpt w]
foreach {label value} [list \
  "instances" [llength [$block getInsts]] \
  "flops swapped to scan" $flops \
  "cell area after scan (um2)" [format %.1f $logic] \
  "of which scan growth (um2)" [format %.1f $scan_growth] \
  "target utilization" $utilization \
  "core (um)" [format "%.3f x %.3f" $core_width $core_height] \
  "die (um)" [format "%.3f x %.3f" $width $height] \
  "die at the target (um)" [format "%.3f x %.3f" $width $derived_height] \
  "utilization of the core" [format %.4f [expr {$logic / $core_width / $core_height}]]] {
  puts $report [format "%-28s %s" $label $value]
  utl::info FLW 903 [format "%-28s %s" $label $value]
}
close $report
