# RECEIVE PHY ORDER, WEST TO EAST
proc link_group {first second} {
  set names {}
  foreach bit {0 1} {
    lappend names "rx_data${first}\[$bit\]" "rx_data${second}\[$bit\]"
  }
  lappend names rx_clk$first rx_clk$second rx_frame$first rx_frame$second
  foreach bit {2 3} {
    lappend names "rx_data${first}\[$bit\]" "rx_data${second}\[$bit\]"
  }
  return $names
}

set group_a [link_group 0 2]
set group_b [link_group 1 3]
set peak_port [list pk_ready pk_valid]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend peak_port "pk_data\[$bit\]"
}
