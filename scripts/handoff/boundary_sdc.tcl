# DESIGN
source [file dirname [info script]]/liberty.tcl
foreach view [expr {[info exists ::env(BDD_EXTRA_LIBS)] ? $::env(BDD_EXTRA_LIBS) : {}}] {
  read_liberty $view
}
read_db $::env(BDD_DB)
read_spef $::env(BDD_SPEF)

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures on the built tree. The SPEF is read again after the SDC,
# because its set_load is timed wrongly until then.
set ::clock_tree_built 1
unset -nocomplain ::env(BDD_VIEWS) ::env(BDD_SCAN_FREE) ::env(BDD_FLAT)
source $::env(BDD_SDC)
read_spef $::env(BDD_SPEF)

sta::worst_slack_cmd max
sta::worst_slack_cmd min

set written $::env(BDD_SDC_OUT).raw
write_sdc -digits 4 $written

# Latest (max) or earliest (min) arrival of the rising clock edge at a pin,
# from the clock's source edge.
proc clock_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      continue
    }
    set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no propagated clock arrival at [get_full_name $pin]"
  }
  return $found
}

# COMMANDS
# write_sdc continues a command over lines ending in a backslash.
set file [open $written]
set commands {}
set command ""
foreach line [split [read $file] \n] {
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
    continue
  }
  append command [string trimright $line \\] " "
  if {[string index $line end] ne "\\"} {
    lappend commands [regsub -all {\s+} [string trim $command] " "]
    set command ""
  }
}
close $file
if {$command ne ""} {
  error "unfinished command at the end of $written"
}

# BOUNDARY
# A budget that counts from a register's clock pin is moved to the block's
# pin by that pin's clock arrival at this corner. Commands that name inner
# pins, cells or library cells are left to the timing model.
set kept {}
set resolved 0
set dropped 0
set output_arrivals {}
foreach command $commands {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $command -> name value before reference after]} {
    set side [expr {[string match "*-min*" $before] ? "min" : "max"}]
    if {![string match "*-min*" $before] && ![string match "*-max*" $before]} {
      error "budget without -min or -max: $command"
    }
    # An input is launched that much later than the pin's clock, and an
    # output is captured that much later.
    set arrival [clock_arrival [get_pins $reference] $side]
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    set value [format %.4f [expr {$value + $sign * $arrival}]]
    lappend kept "$name $value $before $after"
    incr resolved
    if {$name eq "set_output_delay" && $side eq "max"} {
      regexp {\[get_ports \{([^\}]+)\}\]} $after -> port
      dict set output_arrivals $port $arrival
    }
  } elseif {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $command]} {
    incr dropped
  } else {
    lappend kept $command
  }
}

# A bound that ignores clock latency (a reset to an output) met the output
# budget without its reference arrival, so it is lowered by that arrival.
set bounds {}
foreach command $kept {
  if {[regexp {^set_max_delay -ignore_clock_latency .*-to \[get_ports \{([^\}]+)\}\] (\S+)$} $command -> port value]
      && [dict exists $output_arrivals $port]} {
    set value [format %.4f [expr {$value - [dict get $output_arrivals $port]}]]
    set command "[regsub {\S+$} $command {}]$value"
  }
  lappend bounds $command
}
set kept $bounds

set file [open $::env(BDD_SDC_OUT) w]
puts $file "# Written by scripts/handoff/boundary_sdc.tcl from [file tail $::env(BDD_SDC)], run $::env(BDD_RUN), corner $::env(BDD_CORNER)."
puts $file "# $resolved budgets moved from the registers' mean clock arrival to the pins; $dropped inner constraints left to the timing model."
foreach command $kept {
  puts $file $command
}
close $file
file delete $written
puts "BOUNDARY $::env(BDD_SDC_OUT) kept [llength $kept] resolved $resolved dropped $dropped"
