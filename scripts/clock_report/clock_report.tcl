set failures 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::env(BDD_CORNER) $text"
}

# DESIGN
source [file dirname [info script]]/liberty.tcl
read_db $::env(BDD_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(BDD_SDC)
# Tree delays are read without the OCV derate, which belongs to the timing
# checks. Every figure is in ps from the clock edge at its source port.
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(BDD_SPEF)] && $::env(BDD_SPEF) ne ""} {
  read_spef $::env(BDD_SPEF)
  puts "parasitics from $::env(BDD_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics from the placement estimate"
}
sta::worst_slack_cmd max

# SINKS
# Clock gates pass the clock on and are no sinks. A channel macro is kept
# apart, because its own tree is added from the channel's figures.
set sinks {}
set channel_pins {}
set loads {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge ""
  set gate 0
  set arcs [$vertex out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc to_pin] ne $pin && [sta::is_clock [$arc to_pin]]} {
      set gate 1
    }
    if {[$arc role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $arcs finish
  if {$gate} {
    continue
  }
  set master [get_name [[$pin instance] cell]]
  if {$master eq "bdd_channel"} {
    lappend channel_pins $pin
    continue
  }
  if {$edge eq ""} {
    error "no clock-to-output arc at [get_full_name $pin] ($master)"
  }
  lappend sinks $pin $edge
  dict incr loads [get_full_name [get_nets -of_objects $pin]]
}

# TREE
# A placed design without a tree has whole domains on one net. A built tree
# never leaves more than a few dozen sinks on a net.
set widest 0
dict for {net count} $loads {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
if {$widest > 100} {
  verdict 0 "no clock tree: net $widest_net drives $widest register clock pins"
  puts "FAIL $::env(BDD_CORNER) clock figures not measured"
  exit 1
}

# ARRIVALS
# {clock ps}: latest arrival of the given edge at a pin, less the source
# edge time.
proc arrivals {pin edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

set times {}
foreach {pin edge} $sinks {
  dict for {clock time} [arrivals $pin $edge] {
    dict lappend times $clock [list $time [get_full_name $pin]]
  }
}

# CHANNEL TREES
# {clock {count min max sum}} for the level's own sinks, then for the block
# with each channel's arrival at its pin added in front of its own tree.
set own {}
set block {}
proc add {table clock count low high sum} {
  upvar $table figures
  if {[dict exists $figures $clock]} {
    lassign [dict get $figures $clock] count0 low0 high0 sum0
    set count [expr {$count + $count0}]
    set low [expr {min($low, $low0)}]
    set high [expr {max($high, $high0)}]
    set sum [expr {$sum + $sum0}]
  }
  dict set figures $clock [list $count $low $high $sum]
}

dict for {clock entries} $times {
  set values [lmap entry $entries {lindex $entry 0}]
  set sum [tcl::mathop::+ {*}$values]
  add own $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $sum
  add block $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $sum
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bdd_channel"} {
    incr macros
  }
}
if {[llength $channel_pins] != 2 * $macros} {
  error "[llength $channel_pins] channel clock pins timed, [expr {2 * $macros}] expected"
}
if {[llength $channel_pins] > 0} {
  if {![info exists ::env(BDD_CHANNEL_FIGURES)] || ![file exists $::env(BDD_CHANNEL_FIGURES)]} {
    verdict 0 "channel clock figures missing for [llength $channel_pins] channel clock pins"
    exit 1
  }
  set channel {}
  set file [open $::env(BDD_CHANNEL_FIGURES)]
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> name count low high sum]} {
      error "unparsed line in $::env(BDD_CHANNEL_FIGURES): $line"
    }
    dict set channel $name [list $count $low $high $sum]
  }
  close $file
  foreach pin $channel_pins {
    set port [get_property $pin name]
    if {![dict exists $channel $port]} {
      error "no channel figures for clock pin $port"
    }
    lassign [dict get $channel $port] count low high sum
    set found [arrivals $pin rise]
    if {[dict size $found] == 0} {
      error "no clock arrives at [get_full_name $pin]"
    }
    dict for {clock time} $found {
      puts [format "channel pin %-24s %-9s %7.1f + %5.1f to %5.1f" [get_full_name $pin] $clock $time $low $high]
      add block $clock $count [expr {$time + $low}] [expr {$time + $high}] [expr {$sum + $count * $time}]
    }
  }
}

# TABLE
puts ""
puts [format "%-6s %-10s %-6s %7s %7s %7s %7s %7s" corner clock scope sinks min max mean skew]
set scopes [list own $own]
if {[llength $channel_pins] > 0} {
  lappend scopes block $block
}
foreach {scope table} $scopes {
  dict for {clock figures} $table {
    lassign $figures count low high sum
    puts [format "%-6s %-10s %-6s %7d %7.1f %7.1f %7.1f %7.1f" $::env(BDD_CORNER) $clock $scope $count $low $high [expr {$sum / $count}] [expr {$high - $low}]]
  }
}
puts ""

if {[info exists ::env(BDD_FIGURES_OUT)]} {
  set file [open $::env(BDD_FIGURES_OUT) w]
  dict for {clock figures} $own {
    puts $file "$clock [join $figures]"
  }
  close $file
}

# LIMITS
# The channel is held to the block's insertion limits as well, since its
# tree is part of every block path. Skew inside the channel is its own.
set found_core 0
set found_rx 0
dict for {clock figures} $block {
  lassign $figures count low high sum
  if {[string match core_clk $clock]} {
    set found_core 1
    verdict [expr {$high <= $::env(BDD_CORE_INSERTION)}] [format "%s insertion %.1f ps, limit %s" $clock $high $::env(BDD_CORE_INSERTION)]
    if {[llength $channel_pins] > 0} {
      verdict [expr {$high - $low <= $::env(BDD_BLOCK_SKEW)}] [format "%s skew over the block %.1f ps, limit %s" $clock [expr {$high - $low}] $::env(BDD_BLOCK_SKEW)]
    } else {
      verdict [expr {$high - $low <= $::env(BDD_CHANNEL_SKEW)}] [format "%s skew inside the channel %.1f ps, limit %s" $clock [expr {$high - $low}] $::env(BDD_CHANNEL_SKEW)]
    }
  }
  if {[string match rx_clk* $clock]} {
    set found_rx 1
    verdict [expr {$high <= $::env(BDD_RX_INSERTION)}] [format "%s insertion %.1f ps, limit %s" $clock $high $::env(BDD_RX_INSERTION)]
  }
}
verdict $found_core "core_clk sinks found"
verdict $found_rx "rx_clk sinks found"
puts "DONE $::env(BDD_CORNER)"
exit [expr {$failures > 0}]
