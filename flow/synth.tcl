# Modules of the units in BDD_CLOCK_GATE_UNITS, parameterized ones included
proc unit_modules {units} {
  set all [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
  set modules {}
  foreach unit $units {
    set found [lsearch -all -inline -glob $all "\$paramod\\\\$unit\\\\*"]
    if {[lsearch -exact $all $unit] >= 0} {
      lappend found $unit
    }
    if {![llength $found]} {
      error "clock gate unit $unit is not in the design"
    }
    lappend modules {*}$found
  }
  return $modules
}

# Cells of the current module, named without the module
proc cell_list {module selection} {
  set cells {}
  foreach path [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"] {
    lappend cells [string range $path [string length $module/] end]
  }
  return $cells
}

proc object_count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> count
  return $count
}

# CLOCK GATES
# The flow's script calls dfflibmap by name, so this procedure runs first,
# ahead of the pass itself. clockgate leaves SE open: it is joined to the
# unit's test_en input, so that every new gate opens in shift as the RTL
# gates do. Flops whose synchronous reset wins over the enable stay with
# their load mux, since a closed gate would block the reset. So do the
# flops named in BDD_CLOCK_GATE_OFF (UNIT:NAME), whose clock pins a later
# stage moves to a branch of their own: their enables go back into muxes
# first, since clockgate takes whole modules only.
proc dfflibmap {args} {
  set icg ICGx1_ASAP7_75t_R
  set enable_flops {t:$_DFFE_* t:$_SDFFE_* t:$_SDFFCE_*}
  set report [open $::env(REPORTS_DIR)/synth_clock_gates.txt w]
  puts $report [format "%-40s %8s %6s %6s %6s" unit enables gates gated left]

  foreach module [unit_modules $::env(BDD_CLOCK_GATE_UNITS)] {
    yosys cd $module
    set before [cell_list $module t:$icg]
    set enables [object_count $enable_flops]
    foreach entry $::env(BDD_CLOCK_GATE_OFF) {
      lassign [split $entry :] unit flops
      if {$module eq $unit || [string match "\$paramod\\\\$unit\\\\*" $module]} {
        dffunmap -ce-only c:$flops
      }
    }
    clockgate -pos $icg ENA:CLK:GCLK -min_net_size $::env(BDD_CLOCK_GATE_MIN_FLOPS)

    set index 0
    set gated 0
    foreach cell [cell_list $module t:$icg] {
      if {[lsearch -exact $before $cell] >= 0} {
        continue
      }
      set name clock_gate_$index
      yosys rename $cell $name
      connect -port $name SE test_en
      set flops [object_count "$name %x2:+\[GCLK,C\] t:\$_*FF* %i"]
      puts $report [format "  %-38s %22d" $name $flops]
      incr index
      incr gated $flops
    }

    set left [object_count $enable_flops]
    puts $report [format "%-40s %8d %6d %6d %6d" $module $enables $index $gated $left]
    yosys cd ..
  }

  set left [object_count [lmap type $enable_flops {string cat */$type}]]
  puts $report "enable flops left in the design: $left"
  close $report

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
