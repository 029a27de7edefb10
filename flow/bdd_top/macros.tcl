source $::env(BDD_FLOW)/bdd_top/geometry.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $micron}]
lassign [master_size fakeram_256x128] sram_width sram_height
set sram_y [expr {floor(($die_height - $::north_margin - $sram_height) / $::grid_y) * $::grid_y}]

# Keep-outs: a hard placement blockage around each macro. The SRAM's pin
# side keeps only 1 um, so that the set select and the hold buffers fit in
# the 16 um gap of its pair.
proc keep_out {inst west south east north} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($west * $micron)}] [expr {[$box yMin] - round($south * $micron)}] \
    [expr {[$box xMax] + round($east * $micron)}] [expr {[$box yMax] + round($north * $micron)}]
}

# CHANNEL ROW
foreach c {0 1 2 3} {
  place_macro -macro_name u_channel$c -location [list [channel_x $c] $::corridor] -orientation R0
  keep_out [$block findInst u_channel$c] 1.0 1.0 1.0 1.0
}

# SRAM ROW
# F0 and F2 are mirrored, so that each pair's pins face the gap between it.
foreach b {0 1 2 3} {
  foreach k {0 1 2 3} {
    set name u_bank$b/u_sram$k/u_ram
    set orient [expr {$k % 2 ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list [sram_x $b $k] $sram_y] -orientation $orient
    if {$k % 2} {
      keep_out [$block findInst $name] 1.0 1.0 0.5 1.0
    } else {
      keep_out [$block findInst $name] 0.5 1.0 1.0 1.0
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
