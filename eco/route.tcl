source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BDD_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}

set block [ord::get_db_block]

# GLOBAL ROUTE
# The patch left every net that it changed without wires, and the global
# router takes only those.
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
utl::info FLW 1011 "ECO route: [llength $unrouted] nets without wires"
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# A pin that the router finds no access point for (DRT-1231) can lie on a
# net that the patch never touched. That net loses its wires too and the
# route starts again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt > 3 || ![regexp {DRT-1231|access point} $message]} {
    utl::error FLW 1012 "Detailed route failed: $message"
  }
  set freed 0
  foreach {all name} [regexp -all -inline {net ([^ ,]+)} $message] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  if {$freed == 0} {
    utl::error FLW 1013 "Detailed route failed on a net that cannot be freed: $message"
  }
  utl::info FLW 1014 "ECO route attempt $attempt: $freed nets freed after $message"
  global_route -congestion_iterations 30 -verbose
}
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

utl::info FLW 1015 "ECO route: $violations violations"
if {$violations > 0} {
  utl::error FLW 1016 "Detailed routing left $violations violations, see $::env(REPORTS_DIR)/eco1_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 1017 "The ECO left unrouted nets"
}

global_connect
write_db $::env(BDD_ECO_DB)
