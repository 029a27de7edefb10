source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BDD_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# Every query of the SDC is counted, so that a renamed register or port
# fails here and not at sign-off.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# The constraints are read as sign-off reads them, with the mode's case
# analysis.
unset -nocomplain ::env(BDD_SCAN_FREE)

proc read_constraints {file} {
  set ::unmatched {}
  if {[catch {source $file} message]} {
    fail "$file: $message"
  }
  foreach query $::unmatched {
    fail "$file: $query matches nothing"
  }
}

read_constraints $::env(BDD_SDC_FILE)
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# The asynchronous resets have no input delay on purpose. OpenSTA counts
# the synchronizer stages that they reach as unconstrained, so an endpoint
# passes when a maximum delay bounds the paths into it. Spare flops have
# their clocks tied low by their group's tie cell (flow/spares.tcl).
proc spare_pin {pin} {
  set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
  return [expr {[regexp {^spare\d+_\d+/} $pin] && $net ne "NULL" && [string match spare*_tie_lo [$net getName]]}]
}

foreach error [sta::check_timing_cmd 0 1 1 1 1 1 1] {
  set open {}
  foreach pin [lrange $error 1 end] {
    if {[spare_pin $pin]} {
      continue
    }
    set ends [find_timing_paths -to [sta::find_pin $pin] -path_delay max]
    if {![llength $ends] || ![[lindex $ends 0] is_path_delay]} {
      lappend open $pin
    }
  }
  if {[llength $open] || [llength $error] == 1} {
    fail "[lindex $error 0] [lrange $open 0 9]"
  }
}

# CROSSINGS WITHOUT A BOUND
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} {
      continue
    }
    set ends [find_timing_paths -from $launch -to $capture -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      if {![$end is_path_delay]} {
        fail "crossing from [get_name $launch] to [get_name $capture] without a bound at [get_full_name [$end pin]]"
      }
    }
  }
}

# MACROS
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set master [$inst getMaster]
  set allowed [list R0 \
    {*}[expr {[$master getSymmetryX] ? "MX" : ""}] \
    {*}[expr {[$master getSymmetryY] ? "MY" : ""}] \
    {*}[expr {[$master getSymmetryX] && [$master getSymmetryY] ? "R180" : ""}]]
  if {[$inst getOrient] ni $allowed} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getSWires]]} {
    fail "supply net [$net getName] has no grid"
  }
  if {![llength [$net getBTerms]]} {
    fail "supply net [$net getName] has no pin"
  }
  # Cells are not legalized yet, so only the grid itself is checked here.
  if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    fail "supply net [$net getName]: $message"
  }
}
puts "Supply pins not connected: $loose"

# TIMING AT GLOBAL PLACEMENT
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 1 -format full
report_checks -path_delay min -scenes fast -group_path_count 1 -format full

# CONSTRAINTS THAT THE FLOW CARRIES
# Every later stage reads the constraints written after the floorplan. An
# exception from a clock that has lost its -to and -through lists there
# covers every path of that clock, so it fails here.
set written [expr {[info exists ::env(BDD_FLOW_SDC)] ? $::env(BDD_FLOW_SDC) : "$::env(RESULTS_DIR)/2_floorplan.sdc"}]
if {[catch {open $written} channel]} {
  fail "flow constraints $written: $channel"
} else {
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set exceptions 0
  foreach line [split $text "\n"] {
    if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M} $line]} {
      continue
    }
    incr exceptions
    if {[string match {*-from*get_clocks*} $line] && ![regexp -- {-to |-through |-rise_to |-fall_to } $line]} {
      fail "flow constraints widened: $line"
    }
  }
  puts "Exceptions in the flow's constraints: $exceptions"
  if {!$exceptions} {
    fail "flow constraints $written hold no exception"
  }
}

# SHIFT MODE CONSTRAINTS
# Read last, for their names only: OpenSTA leaves the registers behind an
# open clock gate untimed, so the shift mode is timed at sign-off.
read_constraints [string map {.func.sdc .shift.sdc} $::env(BDD_SDC_FILE)]

if {[llength $failures]} {
  puts "CI checks: [llength $failures] failures"
  exit 1
}
puts "CI checks: pass"
