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

# BOUNDED INPUTS
set bounded {}
if {[info exists ::env(BDD_VIEW_BOUNDED_INPUTS)]} {
  set ports [get_ports $::env(BDD_VIEW_BOUNDED_INPUTS) -filter "direction == input"]
  foreach port $ports {
    dict set bounded [get_name $port] 1
  }
  set_input_transition [dict get $::env(BDD_VIEW_INPUT_SLEW) $corner] $ports
}

set library $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $library

# The model states no slew limit of its own, so the bound goes into each
# bounded pin's group after its direction.
if {[dict size $bounded]} {
  set stream [open $library]
  set lines [split [read $stream] \n]
  close $stream
  set text {}
  set pin {}
  set limited 0
  foreach line $lines {
    regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin
    lappend text $line
    if {[dict exists $bounded $pin] && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend text "${indent}max_transition : $::env(BDD_VIEW_INPUT_LIMIT);"
      incr limited
    }
  }
  if {$limited != [dict size $bounded]} {
    error "max_transition went on $limited pins of [dict size $bounded] bounded inputs"
  }
  set stream [open $library w]
  puts -nonewline $stream [join $text \n]
  close $stream
  puts "Views: $limited inputs characterized at [dict get $::env(BDD_VIEW_INPUT_SLEW) $corner] ps and limited to $::env(BDD_VIEW_INPUT_LIMIT) ps"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
