source $::env(BDD_FLOW)/pre_cts.tcl

# MACRO CLOCK PINS
# The channels and SRAMs come off core_clk before the tree is built. Left
# on it, the tree builder put both on one macro tree, balanced the SRAMs to
# the channels' internal insertion and clocked them about 130 ps after the
# channels' registers (run top-13). The channels get a trunk of their own
# and the SRAMs hang on the register tree, both in clock_tree.tcl.
set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]
set ::channel_clock_pins {}
set ::sram_clock_pins {}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "bdd_channel"} {
    lappend ::channel_clock_pins $iterm
  } elseif {[$master isBlock]} {
    lappend ::sram_clock_pins $iterm
  }
}
if {[llength $::channel_clock_pins] != 4 || [llength $::sram_clock_pins] != 16} {
  utl::error FLW 951 "core_clk reaches [llength $::channel_clock_pins] channels and [llength $::sram_clock_pins] SRAMs, 4 and 16 expected"
}
foreach iterm [concat $::channel_clock_pins $::sram_clock_pins] {
  $iterm disconnect
}
utl::info FLW 952 "Took 4 channel and 16 SRAM clock pins off core_clk ahead of the tree"
