source $::env(BDD_FLOW)/edge_pins.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $micron}]
set centre [expr {$width / 2}]

# LINK, SOUTH EDGE
# The lanes and their clock form one bundle in the middle of the edge, in
# the receive PHY's order, so that the capture flops sit right above them.
set link {rx_data[0] rx_data[1] rx_clk rx_frame rx_data[2] rx_data[3]}
place_edge_pins $link south [expr {$centre - 2.5}] [expr {$centre + 2.5}]

# BANK AND SEQUENCER, NORTH EDGE
# Read and write data are interleaved bit by bit, so that every point of a
# tile keeps its read and write wires together over the whole edge.
set requests [concat [port_bits mem_wr_en] [port_bits mem_wr_set] [port_bits mem_wr_bank] \
  [port_bits mem_wr_addr] [port_bits mem_rd_en] [port_bits mem_rd_set] [port_bits mem_rd_bank] \
  [port_bits mem_rd_addr]]
set data {}
foreach read [port_bits mem_rd_data] write [port_bits mem_wr_data] {
  lappend data {*}$read {*}$write
}
set sequencer [concat [port_bits seq_*] [port_bits cand_*] [port_bits ref_*]]
set control [concat core_rst_n rx_rst_n test_mode scan_en [port_bits scan_in] [port_bits scan_out]]

set north [concat $requests $data $sequencer $control]
set half [expr {[llength $north] / 2}]
place_edge_pins [lrange $north 0 [expr {$half - 1}]] north 1.0 [expr {$centre - 0.5}]
place_edge_pins core_clk north $centre $centre
place_edge_pins [lrange $north $half end] north [expr {$centre + 0.5}] [expr {$width - 1.0}]
lappend north core_clk

# EVERY PORT PLACED
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact [concat $link $north] [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 912 "Ports without a place: $missing"
}
