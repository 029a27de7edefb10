# CONSTRAINTS AFTER THE SWAP
# The swap destroys every flop, and OpenSTA then drops the flop pins from an
# exception's -to list. An exception such as "-from core_clk -to the
# synchronizer's first stage" widens to every path from core_clk, which hid
# all register paths from the placer and the repairs. Exceptions from each
# clock and input port are removed here and the constraints read again.
foreach clock [all_clocks] {
  unset_path_exceptions -from $clock
}
foreach port [all_inputs] {
  unset_path_exceptions -from $port
}
source $::env(BDD_SDC_FILE)
