# DESIGN
# The routed top with its four routed channels, as flat timing reads them.
source [file dirname [info script]]/../../scripts/clock_report/liberty.tcl
read_verilog $::env(BDD_TOP_NETLIST)
read_verilog $::env(BDD_CHANNEL_NETLIST)
link_design bdd_top
read_spef $::env(BDD_TOP_SPEF)
foreach channel [get_cells -filter "ref_name == bdd_channel" u_channel*] {
  read_spef -path [get_full_name $channel] $::env(BDD_CHANNEL_SPEF)
}
set ::env(BDD_FLAT) 1
set ::clock_tree_built 1
source $::env(BDD_SDC)
set_propagated_clock [all_clocks]

set margin $::env(BDD_REPAIR_MARGIN)
set guard $::env(BDD_REPAIR_HOLD_GUARD)
set session "$::env(BDD_MODE) $::env(BDD_CORNER)"

# CANDIDATES
# Combinational cells of the top (not of a channel, which is signed off on
# its own) off the clock network, with a faster threshold voltage of the
# same footprint.
set faster {R L L SL}
set top_cells {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $reference -> base flavour]
      && ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
    dict set top_cells [get_full_name $cell] ${base}_ASAP7_75t_[dict get $faster $flavour]
  }
}

proc output_pins {name} {
  return [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}

proc worst_hold {name} {
  set worst 1e30
  foreach pin [output_pins $name] {
    set slack [get_property $pin slack_min]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc on_clock_network {name} {
  foreach pin [output_pins $name] {
    if {[get_property $pin clocks] ne ""} {
      return 1
    }
  }
  return 0
}

proc report_slack {label} {
  global session
  puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $session \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

report_slack before

# HOLD GUARD
# In the other modes and corners, a cell whose output has less hold slack
# than the guard keeps its threshold voltage. Each swap takes a few ps off
# every path through the cell, and several swaps can meet on one path.
if {$::env(BDD_REPAIR_ROLE) eq "hold"} {
  set stream [open $::env(BDD_REPAIR_KEEP) w]
  set kept 0
  foreach name [dict keys $top_cells] {
    if {[worst_hold $name] < $guard} {
      puts $stream $name
      incr kept
    }
  }
  close $stream
  puts "DONE $session: $kept cells under $guard ps of hold slack kept"
  exit
}

# SETUP REPAIR
# Each round takes every endpoint below the margin, follows its worst path
# and moves each candidate cell on it one threshold voltage faster (RVT to
# LVT, LVT to SLVT), unless the cell is kept for hold. The paths are found
# again after each endpoint, since a path object does not outlive the next
# query.
set keep {}
foreach file $::env(BDD_REPAIR_KEEP) {
  set stream [open $file]
  foreach name [split [string trim [read $stream]] \n] {
    dict set keep $name 1
  }
  close $stream
}

set swaps {}
set rounds $::env(BDD_REPAIR_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set chosen {}
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict exists $top_cells $name] && ![dict exists $keep $name]} {
        dict set chosen $name 1
      }
    }
  }

  set count 0
  foreach name [dict keys $chosen] {
    if {[on_clock_network $name] || [worst_hold $name] < $guard} {
      dict set keep $name 1
      continue
    }
    set cell [dict get $top_cells $name]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    dict set swaps $name $cell
    incr count
    if {[regexp {^(.*)_ASAP7_75t_L$} $cell -> base]} {
      dict set top_cells $name ${base}_ASAP7_75t_SL
    } else {
      dict unset top_cells $name
    }
  }
  puts "round $round: [llength $endpoints] endpoints under $margin ps, $count cells swapped"
  if {$count == 0} {
    break
  }
}
report_slack after

set stream [open $::env(BDD_SWAPS) w]
dict for {name cell} $swaps {
  puts $stream "$name $cell"
}
close $stream
puts "DONE $session: [dict size $swaps] cells swapped"
