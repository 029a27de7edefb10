source [file dirname [info script]]/liberty.tcl
read_db $::env(BDD_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The kit has one set of extraction rules, so every corner gets the same
# resistance and capacitance. A session for each corner keeps the files apart.
define_process_corner -ext_model_index 0 $::env(BDD_CORNER)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(BDD_SPEF_OUT)
