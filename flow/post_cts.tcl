source $::env(BDD_FLOW)/port_buffers.tcl

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again now that the tree exists, so that at_mean_arrival
# moves the port budgets to the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BDD_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
