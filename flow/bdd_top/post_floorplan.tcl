# EXCEPTIONS AT FLOP PINS
# The channel reset bounds start at the copy registers' clock pins. Those
# pins die with the flops in the scan swap, and write_sdc then writes an
# empty -from that the next stage cannot read. The bounds are removed here
# and read again with the constraints after the swap.
foreach pin [all_registers -clock_pins] {
  unset_path_exceptions -from $pin
}

source $::env(BDD_FLOW)/scan_swap.tcl
source $::env(BDD_FLOW)/bdd_top/macros.tcl
