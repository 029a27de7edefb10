source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BDD_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Extracted from the layout and read for both corners, as the ECO's timing
# sessions do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BDD_PATHS_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BDD_PATHS_SPEF)
}
unset -nocomplain ::env(BDD_SCAN_FREE)
set ::clock_tree_built 1
source $::env(BDD_PATHS_SDC)

# ENDPOINTS
# Every input pin of the patch's registers and the changed output port,
# and the worst path through each added gate.
set report [open $::env(BDD_PATHS_REPORT) w]
puts $report [format "%-6s %-48s %10s %10s" corner endpoint setup_ps hold_ps]
set names [split [string trim [exec awk {/^added /{print $2}} $::env(BDD_ECO_PATCH_REPORT)]] \n]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set pins {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {D SI} {
      set label "[string map {\\ {}} $name]/$pin"
      lappend pins $label [get_pins "$name/$pin"]
    }
  }
  lappend pins {pk_data[35]} [get_ports {pk_data[35]}]
  foreach {label pin} $pins {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0] slack]
    puts $report [format "%-6s %-48s %10.1f %10.1f" $corner $label $setup $hold]
  }
}
close $report
