# NETLIST AND EXTRACTION
# The level as flat timing reads it: its netlist without physical-only
# cells, and the extraction that the finishing stage makes.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(BDD_CHECK_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BDD_EXPORT).spef
write_verilog -remove_cells [find_physical_only_masters] $::env(BDD_EXPORT).v
