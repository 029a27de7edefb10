# The top's core_clk tree, once the tree builder has clocked the top's own
# registers. A trunk carries the clock to the four channel pins and an H
# over the SRAM row to the SRAM clock pins, both taken off core_clk in
# pre_cts.tcl. Chains of buffers then delay the early side: the top's
# registers to the channels' registers, and the SRAMs to the top's
# registers.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set port [$block findBTerm core_clk]
set core_net [$port getNet]
set ::clock_master [$db findMaster BUFx24_ASAP7_75t_L]
set ::sram_clock_master [$db findMaster BUFx12f_ASAP7_75t_L]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One clock buffer on INPUT at (X, Y) in database units, legalized later
# with the repairs. Returns the net that it drives.
proc clock_buffer {name input x y {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::clock_master
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  $buffer setLocation [expr {round($x / $site) * $site}] [expr {round($y / $site) * $site}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Mean core_clk arrival (rising, midway between early and late) over PINS,
# as {corner seconds}.
proc clock_arrival {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop} [$path tag] -> corner]} {
          dict lappend times $corner [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {![dict size $times]} {
    utl::error FLW 953 "No propagated core_clk arrival at [llength $pins] pins"
  }
  return [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# The channel's registers sit behind its clock pin by the mean insertion
# of its own tree, as its clock report measured it on the routed channel
# at that corner, in seconds. The views' clock tree paths read about 40 ps
# less at SS (run channel-11), since they leave the pin's own slew out.
proc channel_insertion {corner} {
  set file [open $::env(BDD_CHANNEL_VIEWS)/clock_$corner.txt]
  set text [read $file]
  close $file
  if {![regexp -line {^core_clk (\d+) (\S+) (\S+) (\S+)$} $text -> count low high sum] || $count == 0} {
    utl::error FLW 954 "No core_clk figures in the channel's $corner clock report"
  }
  return [expr {$sum / $count * 1e-12}]
}

proc top_register_clocks {} {
  set pins {}
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match {ICG*} $master] && $master ne "bdd_channel" && ![string match fakeram* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slow_corner {corners} {
  foreach corner $corners {
    if {[string match *slow* $corner]} {
      return $corner
    }
  }
  return [lindex $corners 0]
}

# Buffers in a chain ahead of every load of NET but those of the instances
# named in KEEP.
proc delay_chain {name net count x y keep} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ni $keep} {
      lappend loads $iterm
    }
  }
  set output $net
  for {set index 0} {$index < $count} {incr index} {
    set output [clock_buffer $name$index $output $x $y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# CHANNEL TRUNK
# A straight run south from the pin to the middle of the channel row, then
# an H over the four channel pins. The pin stands on the row's axis, so the
# four branches are of one length.
set channels [lsort -command {apply {{a b} {
  expr {[lindex [center [$a getBBox]] 0] - [lindex [center [$b getBBox]] 0]}
}}} $::channel_clock_pins]
lassign [center [$port getBBox]] port_x port_y
set pin_y [lindex [center [[lindex $channels 0] getBBox]] 1]
set branch_y [expr {$pin_y + 5 * $micron}]
set net [clock_buffer core_clk_trunk0 $core_net $port_x [expr {$port_y - 6 * $micron}]]
set net [clock_buffer core_clk_trunk1 $net $port_x [expr {($port_y + $branch_y) / 2}]]
set net [clock_buffer core_clk_trunk2 $net $port_x $branch_y]
foreach side {west east} pair [list [lrange $channels 0 1] [lrange $channels 2 3]] {
  set x [expr {([lindex [center [[lindex $pair 0] getBBox]] 0] + [lindex [center [[lindex $pair 1] getBBox]] 0]) / 2}]
  set branch [clock_buffer core_clk_trunk_$side $net $x $branch_y]
  foreach iterm $pair {
    $iterm connect $branch
  }
}

# SRAM H
# The macros of a facing pair have their clock pins across one gap, and one
# buffer in the gap clocks the two macros' gates, which stand below the
# pins. The eight pair buffers hang on an H along the band's north edge, fed
# from core_clk beside the register tree's root.
set srams [lsort -command {apply {{a b} {
  expr {[lindex [center [$a getBBox]] 0] - [lindex [center [$b getBBox]] 0]}
}}} $::sram_clock_pins]
set row_y 1e18
foreach iterm $::sram_macro_clock_pins {
  set row_y [expr {min($row_y, [[[$iterm getInst] getBBox] yMin])}]
}
set h_y [expr {$row_y - 2 * $micron}]
set points {}
foreach {first second} $srams {
  lassign [center [$first getBBox]] x1 y1
  lassign [center [$second getBBox]] x2 y2
  if {abs($x1 - $x2) > 25 * $micron} {
    utl::error FLW 956 "SRAM clock pins [[$first getInst] getName] and [[$second getInst] getName] are [expr {abs($x1 - $x2) / $micron}] um apart, no facing pair"
  }
  lappend points [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [list $first $second]]
}

proc sram_h {name input points y} {
  if {[llength $points] == 1} {
    lassign [lindex $points 0] x pin_y pins
    set net [clock_buffer $name $input $x $pin_y $::sram_clock_master]
    foreach iterm $pins {
      $iterm connect $net
    }
    return
  }
  set x [expr {([lindex $points 0 0] + [lindex $points end 0]) / 2}]
  set net [clock_buffer $name $input $x $y]
  set half [expr {[llength $points] / 2}]
  sram_h ${name}0 $net [lrange $points 0 [expr {$half - 1}]] $y
  sram_h ${name}1 $net [lrange $points $half end] $y
}
sram_h sram_clock $core_net $points $h_y

# LATE LEAVES
# Leaves in the SRAM row's gaps came about 55 ps after the median register
# (trial on top-13's placement), at the far end of long branches that one
# buffer drives to several leaves. The late leaves of a branch get a copy
# of its buffer, beside it or halfway to them, kept where it brings them
# at least 10 ps earlier. Leaves fed by a clock gate stay.
set register_pins [top_register_clocks]
set corners [dict keys [clock_arrival $register_pins]]
set slow [slow_corner $corners]
estimate_parasitics -placement
set by_leaf {}
set times {}
foreach pin $register_pins {
  lappend times [dict get [clock_arrival [list $pin]] $slow]
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend by_leaf [[$driver getInst] getName] $pin
  }
}
set median [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
set late_leaves {}
set late_pins {}
dict for {name pins} $by_leaf {
  set input [[$block findInst $name] findITerm A]
  if {$input eq "NULL" || [dict get [clock_arrival $pins] $slow] - $median < 25e-12} {
    continue
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict lappend late_leaves [[$driver getInst] getName] $input
    dict lappend late_pins [[$driver getInst] getName] {*}$pins
  }
}
set split 0
dict for {name inputs} $late_leaves {
  set pins [dict get $late_pins $name]
  set before [dict get [clock_arrival $pins] $slow]
  set parent [$block findInst $name]
  set feed [[lindex $inputs 0] getNet]
  lassign [$parent getLocation] x y
  set leaf_x 0
  set leaf_y 0
  foreach input $inputs {
    lassign [[$input getInst] getLocation] lx ly
    set leaf_x [expr {$leaf_x + $lx / [llength $inputs]}]
    set leaf_y [expr {$leaf_y + $ly / [llength $inputs]}]
  }
  foreach {bx by} [list $x $y [expr {($x + $leaf_x) / 2}] [expr {($y + $leaf_y) / 2}]] {
    set net [clock_buffer ${name}_split [[$parent findITerm A] getNet] $bx $by [$parent getMaster]]
    foreach input $inputs {
      $input disconnect
      $input connect $net
    }
    estimate_parasitics -placement
    if {[dict get [clock_arrival $pins] $slow] <= $before - 10e-12} {
      incr split
      break
    }
    foreach input $inputs {
      $input disconnect
      $input connect $feed
    }
    odb::dbInst_destroy [$block findInst ${name}_split]
    odb::dbNet_destroy $net
    estimate_parasitics -placement
  }
}
utl::info FLW 960 "Late leaves: [dict size $late_leaves] branches late, $split given a buffer of their own"

# FAR SINKS
# A leaf is any buffer that drives a register's clock pin, whatever the
# tree builder named it: the leaves of the register tree and the last
# buffers of the branches behind clock gates alike. Registers more than
# 40 um from their leaf buffer get a copy of it near them, fed from the
# leaf's own input, so that they stay at the leaf's level. Far registers
# are taken a group at a time: the farthest left and every far register
# within 40 um of it, with the copy at the group's centre. A long wire
# from a BUFx24 to spread registers took clock pins over the slew limit
# of 60 ps at TT (top-15, and top-25 behind the APB template registers'
# gate).
proc register_clock_iterms {} {
  set iterms {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match {ICG*} $master] && $master ne "bdd_channel" && ![string match fakeram* $master]} {
      lappend iterms [sta::sta_to_db_pin $pin]
    }
  }
  return $iterms
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set far_radius [expr {40 * $micron}]
set sinks_by_leaf {}
foreach iterm [register_clock_iterms] {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict lappend sinks_by_leaf [[$driver getInst] getName] $iterm
  }
}
set far_leaves 0
set far_copies 0
dict for {name sinks} $sinks_by_leaf {
  set leaf [$block findInst $name]
  set here [center [$leaf getBBox]]
  set far {}
  foreach iterm $sinks {
    set where [center [[$iterm getInst] getBBox]]
    set distance [manhattan $where $here]
    if {$distance > $far_radius} {
      lappend far [list $distance $iterm $where]
    }
  }
  if {![llength $far]} continue
  incr far_leaves
  set far [lsort -real -decreasing -index 0 $far]
  set copy 0
  while {[llength $far]} {
    set seed [lindex $far 0 2]
    set group {}
    set rest {}
    foreach entry $far {
      if {[manhattan [lindex $entry 2] $seed] <= $far_radius} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set group_x 0
    set group_y 0
    foreach entry $group {
      set group_x [expr {$group_x + [lindex $entry 2 0] / [llength $group]}]
      set group_y [expr {$group_y + [lindex $entry 2 1] / [llength $group]}]
    }
    set net [clock_buffer ${name}_far$copy [[$leaf findITerm A] getNet] $group_x $group_y [$leaf getMaster]]
    foreach entry $group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 961 "Far sinks: [llength $group] registers of $name moved to a copy at ([expr {$group_x / $micron}], [expr {$group_y / $micron}]) um"
    incr copy
    incr far_copies
  }
}
utl::info FLW 962 "Far sinks: $far_leaves of [dict size $sinks_by_leaf] leaves gave their far registers $far_copies copies of their buffer"

# BALANCE
# A chain at the pin holds the top's registers at the channels' registers
# at SS: the channel pins' arrival plus the channel's own insertion. The
# SRAM H gets a chain of its own until the macro clock pins, behind their
# gates, are at most BDD_SRAM_EARLY ahead of the top's registers. The gates
# delay the H by about as much as the register chain, so the two chains are
# kept apart.
set channel_pins [sta_pins $channels]
set sram_pins [sta_pins $::sram_macro_clock_pins]
proc offsets {channel_pins register_pins sram_pins corner} {
  estimate_parasitics -placement
  set channels [expr {[dict get [clock_arrival $channel_pins] $corner] + [channel_insertion $corner]}]
  set registers [dict get [clock_arrival $register_pins] $corner]
  set srams [dict get [clock_arrival $sram_pins] $corner]
  return [list [expr {$channels - $registers}] [expr {$registers - $srams}]]
}

lassign [offsets $channel_pins $register_pins $sram_pins $slow] registers_early srams_early
set step [expr {round(max(0, $registers_early) / 27e-12)}]
delay_chain core_clk_delay $core_net $step $port_x [expr {$port_y - 6 * $micron}] {core_clk_trunk0 sram_clock}
lassign [offsets $channel_pins $register_pins $sram_pins $slow] registers_early srams_early
if {$registers_early > 13.5e-12} {
  delay_chain core_clk_delay$step $core_net 1 $port_x [expr {$port_y - 6 * $micron}] {core_clk_trunk0 sram_clock}
  incr step
  lassign [offsets $channel_pins $register_pins $sram_pins $slow] registers_early srams_early
}

# The chain stands at the pin, so that core_clk stays a short net, and
# grows a buffer at a time until the lead is BDD_SRAM_EARLY or less. The
# SRAM pins are the block's earliest sinks, so the lead adds to the skew.
set sram_root [[$block findInst sram_clock] findITerm A]
set feed [$sram_root getNet]
set sram_step 0
while {$srams_early > $::env(BDD_SRAM_EARLY) * 1e-12 && $sram_step < 20} {
  set feed [clock_buffer sram_clock_delay$sram_step $feed $port_x [expr {$port_y - 6 * $micron}]]
  $sram_root disconnect
  $sram_root connect $feed
  incr sram_step
  lassign [offsets $channel_pins $register_pins $sram_pins $slow] registers_early srams_early
}
if {$srams_early < 0} {
  utl::error FLW 963 [format "The SRAM clock pins come %.1f ps after the top's registers" [expr {-$srams_early * 1e12}]]
}
utl::info FLW 958 [format "Balance at %s: %d buffers ahead of the registers, %d ahead of the SRAMs; registers %.1f ps before the channels' registers, SRAMs %.1f ps before the registers" \
  $slow $step $sram_step [expr {$registers_early * 1e12}] [expr {$srams_early * 1e12}]]

# ARRIVALS BY SINK GROUP
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/clock_tree.rpt w]
puts $report [format "%-8s %-24s %10s" corner group "mean (ps)"]
foreach corner $corners {
  set pins [dict get [clock_arrival $channel_pins] $corner]
  foreach {group value} [list \
    "channel clock pins" $pins \
    "channel registers" [expr {$pins + [channel_insertion $corner]}] \
    "top registers" [dict get [clock_arrival $register_pins] $corner] \
    "SRAM clock pins" [dict get [clock_arrival $sram_pins] $corner]] {
    set line [format "%-8s %-24s %10.1f" $corner $group [expr {$value * 1e12}]]
    puts $report $line
    utl::info FLW 959 $line
  }
}
close $report
