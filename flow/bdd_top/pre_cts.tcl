source $::env(BDD_FLOW)/pre_cts.tcl

# MACRO CLOCK PINS
# The channels and SRAMs come off core_clk before the tree is built. Left
# on it, the tree builder put both on one macro tree, balanced the SRAMs to
# the channels' internal insertion and clocked them about 130 ps after the
# channels' registers (run top-13). The channels get a trunk of their own
# and the SRAMs hang on the register tree, both in clock_tree.tcl. Each SRAM
# is clocked through its own gate, so the gate's clock pin comes off
# core_clk in its place.
set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]
set micron [$block getDbUnitsPerMicron]
set ::channel_clock_pins {}
set ::sram_clock_pins {}
set ::sram_macro_clock_pins {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "bdd_channel"} {
    lappend ::channel_clock_pins $iterm
    continue
  }
  if {![string match ICG* [$master getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set macro_pins {}
  foreach load [$gated getITerms] {
    if {![$load isOutputSignal] && [[[$load getInst] getMaster] isBlock]} {
      lappend macro_pins $load
    }
  }
  if {[llength $macro_pins] == 1 && [llength [$gated getITerms]] == 2} {
    lappend ::sram_clock_pins $iterm
    lappend ::sram_macro_clock_pins [lindex $macro_pins 0]
  }
}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "bdd_channel"} {
    utl::error FLW 950 "SRAM [[$iterm getInst] getName] is clocked from core_clk without its gate"
  }
}
if {[llength $::channel_clock_pins] != 4 || [llength $::sram_clock_pins] != 16} {
  utl::error FLW 951 "core_clk reaches [llength $::channel_clock_pins] channels and [llength $::sram_clock_pins] SRAM gates, 4 and 16 expected"
}

# SRAM GATES
# Each gate stands in its pair's gap beside its macro's clock pin, so that
# the gated net is a short stub and the H reaches the gates where it
# reached the pins. The gate's enable register stands beside the gate.
set site [expr {round(0.054 * $micron)}]
set row [expr {round(0.27 * $micron)}]
foreach gate_pin $::sram_clock_pins macro_pin $::sram_macro_clock_pins {
  set gate [$gate_pin getInst]
  set pin_box [$macro_pin getBBox]
  set macro_box [[$macro_pin getInst] getBBox]
  set width [[$gate getMaster] getWidth]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + $micron / 2}]
  } else {
    set x [expr {[$macro_box xMin] - $micron / 2 - $width}]
  }
  set x [expr {$x / $site * $site}]
  set y [expr {$pin_y / $row * $row}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  # The scan flops have only QN, so an inverter or buffer may stand between.
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  set cells {}
  while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
    lappend cells [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 949 "The gate [$gate getName] has no enable register"
  }
  lappend cells [$driver getInst]
  set offset $row
  foreach cell $cells {
    $cell setLocation $x [expr {$y - $offset}]
    $cell setPlacementStatus PLACED
    set offset [expr {$offset + $row}]
  }
}

foreach iterm [concat $::channel_clock_pins $::sram_clock_pins] {
  $iterm disconnect
}
utl::info FLW 952 "Took 4 channel clock pins and 16 SRAM gate clock pins off core_clk ahead of the tree"
