source $::env(BDD_FLOW)/bdd_top/geometry.tcl

set block [ord::get_db_block]
lassign [master_size bdd_channel] channel_width channel_height
lassign [master_size fakeram_256x128] sram_width sram_height
set width [expr {[channel_x 4] - $::channel_gap + $::side_margin}]
set cut [expr {$width / 2}]

# MACRO PIN POSITIONS
# Each instance terminal of a channel or SRAM gets the x of its macro's
# centre, since the macros are placed only in the next step.
set ::macro_x [dict create]
foreach c {0 1 2 3} {
  dict set ::macro_x u_channel$c [expr {[channel_x $c] + $channel_width / 2}]
  foreach k {0 1 2 3} {
    dict set ::macro_x u_bank$c/u_sram$k/u_ram [expr {[sram_x $c $k] + $sram_width / 2}]
  }
}

# CELL POSITIONS BY AFFINITY
# A standard cell is expected at the mean x of the macro pins on its nets,
# which is where global placement pulls it. Cells with no macro on their
# nets are left out of the estimate.
proc net_macros {net} {
  set xs {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $::macro_x $name]} {
      lappend xs [dict get $::macro_x $name]
    }
  }
  return $xs
}

set cell_x [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] < 64} {
      lappend xs {*}[net_macros $net]
    }
  }
  if {[llength $xs]} {
    dict set cell_x [$inst getName] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  }
}

# CUT COUNT
# Nets that the bank's set select drives are the read trunks, which run on
# M6 over the SRAM row and stay out of the band.
set crossing 0
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs [net_macros $net]
  set trunk 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $cell_x $name]} {
      lappend xs [dict get $cell_x $name]
    }
    if {[$iterm isOutputSignal] && [string match u_bank* $name] && ![dict exists $::macro_x $name]} {
      set trunk 1
    }
  }
  if {$trunk} {
    incr trunks
    continue
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::min {*}$xs] < $cut && [tcl::mathfunc::max {*}$xs] > $cut} {
    incr crossing
  }
}

# BAND HEIGHT
# The wires across the cut may use 60% of the M4 and M6 tracks that the
# global router leaves after its layer adjustment of 0.25.
set adjustment 0.25
set tracks_per_um [expr {1 / 0.048 + 1 / 0.064}]
set wires_per_um [expr {0.6 * (1 - $adjustment) * $tracks_per_um}]

# Placed cells stray from their unit's column, so the placed cut came out
# 5.5% above this estimate (run top-8). The band is sized for 10% more.
set placed_growth 1.10
set band [snap [expr {$placed_growth * $crossing / $wires_per_um}] $::grid_y]

# OUTLINE
set channel_y $::corridor
set sram_y [expr {[snap [expr {$channel_y + $channel_height}] $::grid_y] + $band}]
set height [expr {$sram_y + $sram_height + $::north_margin}]
set height [snap $height $::grid_y]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]]

set report [open $::env(REPORTS_DIR)/outline.rpt w]
foreach {label value} [list \
  "channel macro (um)" [format "%.3f x %.3f" $channel_width $channel_height] \
  "SRAM macro (um)" [format "%.3f x %.3f" $sram_width $sram_height] \
  "nets across the centre cut" $crossing \
  "bank read nets over the SRAM row" $trunks \
  "wires per um of band" [format %.2f $wires_per_um] \
  "band height (um)" [format %.2f $band] \
  "band use of M4 and M6" [format "%.0f%%" [expr {100.0 * $placed_growth * $crossing / ($band * (1 - $adjustment) * $tracks_per_um)}]] \
  "corridor (um)" [format %.2f $::corridor] \
  "die (um)" [format "%.3f x %.3f" $width $height]] {
  puts $report [format "%-30s %s" $label $value]
  utl::info FLW 932 [format "%-30s %s" $label $value]
}
close $report
