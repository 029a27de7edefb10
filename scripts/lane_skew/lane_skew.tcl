set failures 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::env(BDD_CORNER) $text"
}

# DESIGN
source [file dirname [info script]]/../clock_report/liberty.tcl
read_db $::env(BDD_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(BDD_SDC)
# No OCV derate here, and no input delay on the lanes below, so that each
# figure is the bare delay in ps from the pin.
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(BDD_SPEF)] && $::env(BDD_SPEF) ne ""} {
  read_spef $::env(BDD_SPEF)
  puts "parasitics from $::env(BDD_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics from the placement estimate"
}

# LINKS
# {clock lane ports}: the channel has one link, the top one per channel.
set channels [get_cells -quiet -filter "ref_name == bdd_channel" *]
if {[llength $channels] == 0} {
  set links [list rx_clk [get_ports {rx_data[*] rx_frame}]]
} else {
  set links {}
  foreach link {0 1 2 3} {
    lappend links rx_clk$link [get_ports "rx_data$link\[*\] rx_frame$link"]
  }
}
foreach {clock lanes} $links {
  if {[llength $lanes] != 5} {
    error "expected 5 lanes for $clock, found [llength $lanes]"
  }
  set_input_delay 0 -clock $clock $lanes
  set_input_delay 0 -clock $clock -clock_fall -add_delay $lanes
}
sta::worst_slack_cmd max

# TREE
# Lane figures without a tree would compare the data against a clock net
# of hundreds of sinks, so they are not reported.
set loads {}
foreach pin [all_registers -clock_pins] {
  dict incr loads [get_full_name [get_nets -of_objects $pin]]
}
dict for {net count} $loads {
  if {$count > 100} {
    verdict 0 "no clock tree: net $net drives $count register clock pins"
    exit 1
  }
}

# Latest arrival of the given transitions at a pin, less the time of the
# clock edge that started it.
proc delay {pin transitions} {
  set found ""
  foreach transition $transitions {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (rx_clk\d?) ([v^])} [$path tag] -> clock mark]} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "no rx_clk arrival at [get_full_name $pin]"
  }
  return $found
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  error "no clock pin on [get_full_name $inst]"
}

# Flop and macro inputs that a port reaches through wires and buffers.
proc endpoints {port} {
  set found {}
  set queue [list [sta::get_port_pin $port]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set next {}
    set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$arcs has_next]} {
      set arc [$arcs next]
      if {[$arc role] in {wire combinational}} {
        lappend next [$arc to_pin]
      }
    }
    $arcs finish
    if {[llength $next] == 0} {
      lappend found $pin
    }
    lappend queue {*}[lsort -unique $next]
  }
  return $found
}

proc active_edge {pin} {
  set edge ""
  set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $arcs finish
  return $edge
}

# CAPTURE
# {lane {edge {data clock}}}: in the channel, every flop that a lane
# reaches. At the top, the channel pin, with the channel's own figures for
# each edge added.
set rows {}
if {[llength $channels] == 0} {
  foreach {clock lanes} $links {
    foreach lane $lanes {
      set endpoints [endpoints $lane]
      foreach endpoint $endpoints {
        set sink [clock_pin [$endpoint instance]]
        set edge [active_edge $sink]
        if {$edge eq ""} {
          error "[get_full_name $endpoint] is no flop input"
        }
        lappend rows [get_full_name $lane] $edge [delay $endpoint {rise fall}] [delay $sink $edge]
      }
    }
  }
} else {
  if {![info exists ::env(BDD_CHANNEL_FIGURES)] || ![file exists $::env(BDD_CHANNEL_FIGURES)]} {
    error "channel lane figures missing"
  }
  set inner {}
  set file [open $::env(BDD_CHANNEL_FIGURES)]
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\S+) (rise|fall) (\S+) (\S+)$} $line -> lane edge data clock]} {
      error "unparsed line in $::env(BDD_CHANNEL_FIGURES): $line"
    }
    dict lappend inner $lane [list $edge $data $clock]
  }
  close $file
  foreach {clock lanes} $links {
    set link [string index $clock end]
    set clock_pin [get_pins u_channel$link/rx_clk]
    foreach lane $lanes {
      set inner_lane [regsub {^(rx_data|rx_frame)\d} [get_full_name $lane] {\1}]
      if {![dict exists $inner $inner_lane]} {
        error "no channel figures for $inner_lane"
      }
      set endpoint [get_pins u_channel$link/$inner_lane]
      foreach entry [dict get $inner $inner_lane] {
        lassign $entry edge data late
        lappend rows [get_full_name $lane] $edge [expr {[delay $endpoint {rise fall}] + $data}] \
          [expr {[delay $clock_pin $edge] + $late}]
      }
    }
  }
}

# TABLE
set rows [lsort -stride 4 -index 1 -decreasing $rows]
set rows [lsort -stride 4 -index 0 -dictionary $rows]
puts ""
puts [format "%-6s %-14s %-5s %8s %8s %8s" corner lane edge data clock difference]
set worst 0
set worst_lane none
foreach {lane edge data clock} $rows {
  set difference [expr {$data - $clock}]
  puts [format "%-6s %-14s %-5s %8.1f %8.1f %8.1f" $::env(BDD_CORNER) $lane $edge $data $clock $difference]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_lane "$lane $edge"
  }
}
puts ""

if {[info exists ::env(BDD_FIGURES_OUT)]} {
  set file [open $::env(BDD_FIGURES_OUT) w]
  foreach {lane edge data clock} $rows {
    puts $file "$lane $edge $data $clock"
  }
  close $file
}

# INSERTION
# rx_clk from the pin to every register that it clocks. Clock gates pass it
# on and are no sinks. At the top, each link's arrival at its channel's pin
# is added to the channel's own figures.
if {[llength $channels] == 0} {
  set low ""
  set high ""
  foreach pin [all_registers -clock_pins] {
    set gate 0
    set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$arcs has_next]} {
      set arc [$arcs next]
      if {[$arc to_pin] ne $pin && [sta::is_clock [$arc to_pin]]} {
        set gate 1
      }
    }
    $arcs finish
    set edge [active_edge $pin]
    if {$gate || $edge eq "" || [catch {delay $pin $edge} time]} {
      continue
    }
    if {$low eq "" || $time < $low} {
      set low $time
    }
    if {$high eq "" || $time > $high} {
      set high $time
    }
  }
  if {$high eq ""} {
    error "no register on rx_clk"
  }
  set insertion [list rx_clk 0 $low $high]
} else {
  if {![info exists ::env(BDD_CHANNEL_INSERTION)] || ![file exists $::env(BDD_CHANNEL_INSERTION)]} {
    error "channel rx_clk insertion missing"
  }
  set file [open $::env(BDD_CHANNEL_INSERTION)]
  set line [string trim [read $file]]
  close $file
  if {![regexp {^rx_clk \S+ (\S+) (\S+)$} $line -> low high]} {
    error "unparsed line in $::env(BDD_CHANNEL_INSERTION): $line"
  }
  set insertion {}
  foreach {clock lanes} $links {
    set link [string index $clock end]
    lappend insertion $clock [delay [get_pins u_channel$link/rx_clk] rise] $low $high
  }
}
foreach {clock pin low high} $insertion {
  puts [format "insertion %-7s pin %6.1f sinks %6.1f to %6.1f total %6.1f" $clock $pin $low $high [expr {$pin + $high}]]
}
if {[info exists ::env(BDD_INSERTION_OUT)]} {
  set file [open $::env(BDD_INSERTION_OUT) w]
  foreach {clock pin low high} $insertion {
    puts $file "$clock $pin $low $high"
  }
  close $file
}

# LIMIT
# Each link has five lanes, each caught on both edges.
set expected [expr {[llength $links] / 2 * 10}]
verdict [expr {[llength $rows] / 4 == $expected}] "[expr {[llength $rows] / 4}] lane captures found, $expected expected"
if {[llength $rows] > 0} {
  verdict [expr {abs($worst) <= $::env(BDD_LANE_SKEW)}] [format "worst lane %s differs from its clock by %.1f ps, limit %s" $worst_lane $worst $::env(BDD_LANE_SKEW)]
}
puts "DONE $::env(BDD_CORNER)"
exit [expr {$failures > 0}]
