# PLACED NETLIST AND PARASITICS
# A placed level's netlist and its placement estimate as SPEF, for flat
# timing before the levels are routed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BDD_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(BDD_EXPORT).spef
write_verilog -remove_cells [find_physical_only_masters] $::env(BDD_EXPORT).v
