source $::env(BDD_FLOW)/bdd_channel/capture_clock.tcl
source $::env(BDD_FLOW)/bdd_channel/read_clock.tcl
source $::env(BDD_FLOW)/post_cts.tcl
