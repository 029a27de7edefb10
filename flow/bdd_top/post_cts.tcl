source $::env(BDD_FLOW)/bdd_top/clock_tree.tcl
source $::env(BDD_FLOW)/post_cts.tcl
