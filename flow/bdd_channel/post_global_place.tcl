source $::env(BDD_FLOW)/scan_stitch.tcl
source $::env(BDD_FLOW)/spares.tcl
