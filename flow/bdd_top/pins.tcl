source $::env(BDD_FLOW)/edge_pins.tcl
source $::env(BDD_FLOW)/bdd_top/order.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $micron}]
set centre [expr {$width / 2}]

# Centre of the plain channel between two channel macros, in um.
proc gap_centre {west east} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set left [[[ord::get_db_block] findInst u_channel$west] getBBox]
  set right [[[ord::get_db_block] findInst u_channel$east] getBBox]
  return [expr {([$left xMax] + [$right xMin]) / 2.0 / $micron}]
}

# SOUTH EDGE
# The link groups keep the channel's own lane pitch of 1 um. The peak port
# is spread at 0.48 um.
foreach {names west east pitch} [list $group_a 0 1 1.0 $peak_port 1 2 0.48 $group_b 2 3 1.0] {
  set middle [gap_centre $west $east]
  set span [expr {([llength $names] - 1) * $pitch}]
  place_edge_pins $names south [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]
}

# NORTH EDGE
# APB and pclk west of core_clk, the resets, test controls and scan east.
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite [port_bits apb_paddr] [port_bits apb_pwdata] \
  [port_bits apb_prdata] apb_pready apb_pslverr]
set test [concat core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 scan_en test_mode \
  [port_bits scan_in] [port_bits scan_out]]
place_edge_pins $apb north [expr {$centre - 100}] [expr {$centre - 2}]
place_edge_pins core_clk north $centre $centre
place_edge_pins $test north [expr {$centre + 2}] [expr {$centre + 60}]

# EVERY PORT PLACED
set placed [concat $group_a $peak_port $group_b $apb core_clk $test]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 933 "Port [$bterm getName] has no place"
  }
}
