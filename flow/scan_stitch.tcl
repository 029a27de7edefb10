source $::env(BDD_FLOW)/clock_root.tcl
source $::env(BDD_SCAN_CHAINS)

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal bands from the north edge down, so that
# each link of the chain is short.
proc serpentine {insts} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set points {}
  foreach inst $insts {
    lappend points [concat $inst [centre $inst]]
  }
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set low [lindex $ys 0]
  set high [lindex $ys end]
  set bands [expr {max(1, round(sqrt([llength $insts]) / 2))}]
  set height [expr {max(1.0, double($high - $low + 1) / $bands)}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set band [expr {int(($high - $y) / $height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# The chain ends on the rising-edge flop with a synchronous reset that lies
# nearest the scan output pin, so that scan_out is known once reset has been
# applied in functional mode. Synchronizer stages are never moved. The reset
# must win over any enable ($_SDFF_, $_SDFFE_), and the flop must not sit
# behind a gate made in synthesis, which stays closed in reset: a chain end
# of either kind left four scan outputs unknown after reset (top-24).
proc clears_in_reset {inst} {
  if {![regexp {\$_SDFFE?_} [$inst getName]]} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [$clock getFirstOutput] eq "NULL"} {
    return 1
  }
  return [expr {![string match *clock_gate_* [[[$clock getFirstOutput] getInst] getName]]}]
}

proc end_on_reset_flop {order scan_out partners} {
  set pin [[[ord::get_db_block] findBTerm $scan_out] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set linked [concat [dict keys $partners] [lmap second [dict values $partners] {$second getName}]]
  set best -1
  set best_distance 0
  set index 0
  foreach inst $order {
    set name [$inst getName]
    if {[clears_in_reset $inst] && ![falling_edge $inst] && [lsearch -exact $linked $name] < 0} {
      lassign [centre $inst] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 925 "No flop with a reset to end the chain on $scan_out"
  }
  set last [lindex $order $best]
  return [concat [lreplace $order $best $best] [list $last]]
}

# The net that carries an input port's signal, past its port buffer.
proc port_signal {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# SCAN FLOPS BY CLOCK PORT
set domains [dict create]
set partners [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 921 "Scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend domains $root $inst
}

# A synchronizer's second stage follows its first stage in the chain, so
# that no chain ends on a first stage and the first stage feeds no other flop.
foreach root [dict keys $domains] {
  set kept {}
  foreach inst [dict get $domains $root] {
    if {[synchronizer_first $inst]} {
      set second [synchronizer_second $inst]
      if {$second eq "NULL"} {
        utl::error FLW 922 "No second stage for [$inst getName]"
      }
      dict set partners [$inst getName] $second
    }
  }
  set seconds [lmap second [dict values $partners] {$second getName}]
  foreach inst [dict get $domains $root] {
    if {[lsearch -exact $seconds [$inst getName]] < 0} {
      lappend kept $inst
    }
  }
  dict set domains $root $kept
}

# SPLIT DOMAINS OVER THEIR CHAINS
# Chains of one clock take equal shares of its flops from west to east.
set plans {}
foreach root [dict keys $domains] {
  set chains [lsearch -all -inline -index 2 $scan_chains $root]
  if {![llength $chains]} {
    utl::error FLW 923 "No scan chain for the flops of $root"
  }
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $root] {list $inst [lindex [centre $inst] 0]}]]
  set flops [lmap item $flops {lindex $item 0}]
  set share [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  set index 0
  foreach chain $chains {
    set part [lrange $flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    set falling [serpentine [lmap inst $part {expr {[falling_edge $inst] ? $inst : [continue]}}]]
    set rising [serpentine [lmap inst $part {expr {[falling_edge $inst] ? [continue] : $inst}}]]
    set order {}
    foreach inst [concat $falling $rising] {
      lappend order $inst
      if {[dict exists $partners [$inst getName]]} {
        lappend order [dict get $partners [$inst getName]]
      }
    }
    set order [end_on_reset_flop $order [lindex $chain 1] $partners]
    lappend plans [concat $chain [list $order]]
    incr index
  }
}

# STITCH
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
set report {}
foreach plan $plans {
  lassign $plan scan_in scan_out root order
  set previous [port_signal $scan_in]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output is tied low in the RTL. It goes to the last flop, and
  # the tie is removed.
  set bterm [$block findBTerm $scan_out]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tied $net
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    $bterm disconnect
    $bterm connect $previous
  }
  foreach iterm [$tied getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
      if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
      break
    }
  }

  set falling [llength [lmap inst $order {expr {[falling_edge $inst] ? $inst : [continue]}}]]
  # Every SDFH and SDFL inverts from SI to QN, so a chain of n flops
  # inverts n times.
  puts $listing "chain $scan_in $scan_out $root [llength $order] inversions [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  lappend report [format "%-12s %-12s %-9s %6d flops %5d falling" $scan_in $scan_out $root [llength $order] $falling]
}
close $listing

foreach line $report {
  utl::info FLW 924 "Scan chain $line"
}

# Buffers that timing-driven placement added get their supplies.
global_connect
