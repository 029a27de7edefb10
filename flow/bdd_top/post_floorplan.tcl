source $::env(BDD_FLOW)/scan_swap.tcl
source $::env(BDD_FLOW)/bdd_top/macros.tcl
