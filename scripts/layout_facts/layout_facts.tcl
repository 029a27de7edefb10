read_db $::env(BDD_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(BDD_DB)"
}
set level [$block getName]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {ok text} {
  if {!$ok} {
    incr ::failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::level $text"
}

proc um {value} {
  return [expr {$value / $::micron}]
}

# ROUTING LAYERS
# Every wire of a net counts, vias by their upper layer, since a via to M7
# puts metal on M7 as much as a wire does.
proc note_layer {kind layer} {
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return
  }
  if {[$layer getRoutingLevel] > [lindex $::highest($kind) 0]} {
    set ::highest($kind) [list [$layer getRoutingLevel] [$layer getName] [$::current_net getName]]
  }
}

set highest(signal) {0 none none}
set highest(power) {0 none none}
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
  set current_net $net
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "power" : "signal"}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        note_layer $kind [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        note_layer $kind [[$decoder getVia] getTopLayer]
      } else {
        note_layer $kind [$decoder getLayer]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        note_layer $kind [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        note_layer $kind [[$box getTechVia] getTopLayer]
      } else {
        note_layer $kind [[$box getBlockVia] getTopLayer]
      }
    }
  }
}
odb::delete_dbWireDecoder $decoder
if {$routed == 0} {
  error "no routed signal wires in $::env(BDD_DB)"
}

set limit [[ord::get_db_tech] findLayer $::env(BDD_LAYER_MAX)]
if {$limit eq "NULL"} {
  error "no layer $::env(BDD_LAYER_MAX) in the technology"
}
lassign $highest(signal) signal_level signal_layer signal_net
lassign $highest(power) power_level power_layer power_net
puts "layers $level signal $signal_layer (net $signal_net) power $power_layer (net $power_net)"
verdict [expr {$signal_level > 0 && $signal_level <= [$limit getRoutingLevel]}] \
  "signal and clock wires reach $signal_layer, at most $::env(BDD_LAYER_MAX)"

# The supply of a partition must also stay below the top's layers, which
# cross it. The top's own straps reach higher by design and are only
# reported.
if {$::env(BDD_POWER_LIMITED) ne ""} {
  verdict [expr {$power_level > 0 && $power_level <= [$limit getRoutingLevel]}] \
    "power wires reach $power_layer, at most $::env(BDD_LAYER_MAX)"
}

# OUTLINE
set die [$block getDieArea]
puts [format "outline %s %.3f %.3f" $level [um [$die dx]] [um [$die dy]]]

# HARD OBJECTS
# Partitions and macros by their placed abstract outlines. A hard blockage
# counts on its own only where it covers no macro, since a macro's halo is
# a blockage as well.
set objects {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend objects [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![string match fakeram* [$master getName]]} {
    lappend partitions [$inst getName]
    set partition_master $master
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set covers 0
  foreach object $objects {
    lassign $object name left bottom right top
    if {$left >= [$box xMin] && $right <= [$box xMax] && $bottom >= [$box yMin] && $top <= [$box yMax]} {
      set covers 1
    }
  }
  if {!$covers} {
    lappend objects [list "blockage [$box xMin],[$box yMin]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

if {[info exists ::env(BDD_PARTITION_SIZE)] && $::env(BDD_PARTITION_SIZE) ne "" && ![info exists partition_master]} {
  verdict 0 "no partition placed, so no abstract to hold against the partition's outline"
} elseif {[info exists ::env(BDD_PARTITION_SIZE)] && $::env(BDD_PARTITION_SIZE) ne ""} {
  lassign $::env(BDD_PARTITION_SIZE) width height
  set abstract [format "%.3f %.3f" [um [$partition_master getWidth]] [um [$partition_master getHeight]]]
  verdict [expr {$abstract eq [format "%.3f %.3f" $width $height]}] \
    "abstract [$partition_master getName] is $abstract um, the partition's own outline $width $height um"
}

# GAPS
# Two objects are adjacent across a gap when they overlap in the other axis
# and nothing else stands in the gap. A gap that signal pins face (the SRAM
# pairs' 16 um gaps, the band north of the channels) holds the logic of
# those pins and is no plain channel.
proc facing_pins {name side low high} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set outline [$inst getBBox]
  set reach [expr {$::micron / 2}]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    switch $side {
      right { set near [expr {[$box xMax] >= [$outline xMax] - $reach}] }
      left { set near [expr {[$box xMin] <= [$outline xMin] + $reach}] }
      top { set near [expr {[$box yMax] >= [$outline yMax] - $reach}] }
      bottom { set near [expr {[$box yMin] <= [$outline yMin] + $reach}] }
    }
    if {$side in {left right}} {
      set along [expr {[$box yMin] < $high && [$box yMax] > $low}]
    } else {
      set along [expr {[$box xMin] < $high && [$box xMax] > $low}]
    }
    if {$near && $along} {
      incr count
    }
  }
  return $count
}

set gaps {}
foreach a $objects {
  lassign $a name_a left_a bottom_a right_a top_a
  foreach b $objects {
    lassign $b name_b left_b bottom_b right_b top_b
    set low_y [expr {max($bottom_a, $bottom_b)}]
    set high_y [expr {min($top_a, $top_b)}]
    set low_x [expr {max($left_a, $left_b)}]
    set high_x [expr {min($right_a, $right_b)}]
    if {$left_b > $right_a && $high_y > $low_y} {
      set gap [list x $right_a $low_y $left_b $high_y]
      set pins [expr {[facing_pins $name_a right $low_y $high_y] + [facing_pins $name_b left $low_y $high_y]}]
    } elseif {$bottom_b > $top_a && $high_x > $low_x} {
      set gap [list y $low_x $top_a $high_x $bottom_b]
      set pins [expr {[facing_pins $name_a top $low_x $high_x] + [facing_pins $name_b bottom $low_x $high_x]}]
    } else {
      continue
    }
    lassign $gap axis x0 y0 x1 y1
    set clear 1
    foreach c $objects {
      lassign $c name_c left_c bottom_c right_c top_c
      if {$name_c ne $name_a && $name_c ne $name_b && $left_c < $x1 && $right_c > $x0 && $bottom_c < $y1 && $top_c > $y0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend gaps [list $name_a $name_b $pins {*}$gap]
    }
  }
}
if {[llength $objects] > 1 && [llength $gaps] == 0} {
  error "no gaps found between [llength $objects] macros"
}

set plain {}
if {[llength $gaps]} {
  puts [format "gap %-24s %-24s %10s %6s  %s" from to width_um pins kind]
}
foreach gap $gaps {
  lassign $gap name_a name_b pins axis x0 y0 x1 y1
  set width [um [expr {$axis eq "x" ? $x1 - $x0 : $y1 - $y0}]]
  set kind [expr {$pins == 0 ? "plain" : "pins"}]
  puts [format "gap %-24s %-24s %10.3f %6d  %s" $name_a $name_b $width $pins $kind]
  if {$kind eq "plain"} {
    lappend plain [list $width "$name_a to $name_b"]
  }
}

if {$::env(BDD_GAP_MAX) ne ""} {
  if {[llength $partitions] == 0} {
    verdict 0 "no partition placed, so no channel between partitions measured"
  } elseif {[llength $plain] == 0} {
    verdict 0 "no plain channel found between [llength $objects] macros"
  } else {
    set plain [lsort -real -index 0 $plain]
    lassign [lindex $plain 0] narrowest narrowest_pair
    lassign [lindex $plain end] widest widest_pair
    puts [format "channels %s %d plain, narrowest %.3f um (%s), widest %.3f um (%s)" \
      $level [llength $plain] $narrowest $narrowest_pair $widest $widest_pair]
    verdict [expr {$widest <= $::env(BDD_GAP_MAX)}] \
      [format "widest plain channel %.3f um, at most %s um" $widest $::env(BDD_GAP_MAX)]
  }
}
puts "DONE $level $failures"
