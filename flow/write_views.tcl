# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
set corner $::env(BDD_VIEW_CORNER)
set views $::env(BDD_VIEWS_DIR)
file mkdir $views

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BDD_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# BDD_VIEWS keeps the driving cell out of the constraints, and the views
# take the functional mode's case analysis.
set ::env(BDD_VIEWS) 1
unset -nocomplain ::env(BDD_SCAN_FREE)
source $::env(BDD_SDC_FILE)

# The model gives each output arc without the channel's clock insertion and
# states the insertion on the clock pin, which the top adds once its clocks
# are propagated. Written before the tree, the insertion is that of one
# unbuffered net (about 3 ns at SS), and a top with ideal clocks then sees
# the outputs that much early. So views are written from a database with its
# tree: parasitics extracted for a routed one, estimated after the tree.
set_propagated_clock [all_clocks]
if {[info exists ::env(BDD_VIEW_SPEF)] && $::env(BDD_VIEW_SPEF) ne ""} {
  read_spef $::env(BDD_VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
