source $::env(BDD_FLOW)/clock_root.tcl
source $::env(BDD_SCAN_CHAINS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}
read_db $::env(BDD_CHECK_DB)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set level $::env(DESIGN_NAME)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

proc um {value} {
  return [expr {$value / $::micron}]
}

proc pin_point {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_edge {name} {
  set point [pin_point $name]
  if {![llength $point]} {
    return none
  }
  lassign $point x y
  set die [[ord::get_db_block] getDieArea]
  set margin 0.5
  if {$y > [um [$die yMax]] - $margin} { return north }
  if {$y < [um [$die yMin]] + $margin} { return south }
  if {$x < [um [$die xMin]] + $margin} { return west }
  if {$x > [um [$die xMax]] - $margin} { return east }
  return inside
}

# Pins in the given west-to-east order on one edge, centred on a point.
proc check_pin_row {label names edge centre tolerance} {
  set xs {}
  foreach name $names {
    if {[pin_edge $name] ne $edge} {
      fail "$label: $name is on the [pin_edge $name] edge, not $edge"
      return
    }
    lappend xs [lindex [pin_point $name] 0]
  }
  if {$xs ne [lsort -real $xs]} {
    fail "$label: pins out of order"
    return
  }
  set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  if {abs($middle - $centre) > $tolerance} {
    fail [format "%s: centred at %.2f um, expected %.2f um" $label $middle $centre]
    return
  }
  pass [format "%s: %d pins in order on the %s edge, centred at %.2f um" $label [llength $names] $edge $middle]
}

# ROUTING LAYERS
set top_layer [expr {$level eq "bdd_channel" ? "M6" : "M7"}]
if {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $top_layer} {
  pass "signal routing M2 to $top_layer"
} else {
  fail "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level eq "bdd_channel" && [$layer getName] ne "M6"} {
          fail "supply pin [$bterm getName] on [$layer getName], expected M6"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}

# UTILIZATION
# Placed standard cells over the core; taps and fill are left out.
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {$cells / $core_area}]
if {$level eq "bdd_channel"} {
  set target $::env(BDD_UTILIZATION)
  set tolerance 0.03
  set line [format "channel utilization %.1f%% (target %.0f%% within %.0f points, %.0f um2 of cells)" \
    [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}] $cells]
  if {abs($utilization - $target) <= $tolerance} {
    pass $line
  } elseif {[info exists ::env(BDD_RTL_FROZEN)] && $::env(BDD_RTL_FROZEN)} {
    fail $line
  } else {
    puts "note  $line; enforced from RTL freeze on"
  }
} else {
  puts [format "note  top utilization %.1f%% of the core outside macros" [expr {100 * $utilization}]]
}

# THRESHOLD FLAVOURS
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr logic
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set line [format "SLVT %.1f%% of %d cells, at most 28%%" [expr {100.0 * $slvt / max($logic, 1)}] $logic]
if {$slvt > 0.28 * $logic} {
  fail $line
} else {
  pass $line
}

# PINS
set width [um [$die dx]]
if {$level eq "bdd_channel"} {
  set link {rx_data[0] rx_data[1] rx_clk rx_frame rx_data[2] rx_data[3]}
  check_pin_row "link" $link south [expr {$width / 2}] 5.0
  check_pin_row "core clock" core_clk north [expr {$width / 2}] 0.5

  # Capture flops within 10 um of their lane's pin.
  set far 0
  set nearest 0.0
  foreach inst [$block getInsts] {
    if {![regexp {u_rx_capture/(rise|fall)_(data_q\\?\[(\d)\\?\]|marker_q)} [$inst getName] -> edge field bit]} {
      continue
    }
    set pin [expr {$bit eq "" ? "rx_frame" : "rx_data\[$bit\]"}]
    lassign [pin_point $pin] px py
    set box [$inst getBBox]
    set distance [expr {hypot([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $px, [um [expr {([$box yMin] + [$box yMax]) / 2}]] - $py)}]
    set nearest [expr {max($nearest, $distance)}]
    if {$distance > 10.0} {
      incr far
    }
  }
  if {$far} {
    fail [format "%d capture flops more than 10 um from their pin, farthest %.1f um" $far $nearest]
  } else {
    pass [format "capture flops within %.1f um of their pins" $nearest]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $link} {
      continue
    }
    if {[pin_edge $name] ne "north"} {
      fail "$name is on the [pin_edge $name] edge, not north"
    }
  }
} else {
  source $::env(BDD_FLOW)/bdd_top/order.tcl
  set channels [lsort -real -index 1 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "bdd_channel" ? [list $inst [um [[$inst getBBox] xMin]]] : [continue]}
  }]]
  set gaps {}
  foreach left [lrange $channels 0 end-1] right [lrange $channels 1 end] {
    lappend gaps [expr {([um [[[lindex $left 0] getBBox] xMax]] + [um [[[lindex $right 0] getBBox] xMin]]) / 2}]
  }
  if {[llength $gaps] == 3} {
    check_pin_row "group A" $group_a south [lindex $gaps 0] 5.0
    check_pin_row "peak port" $peak_port south [lindex $gaps 1] 5.0
    check_pin_row "group B" $group_b south [lindex $gaps 2] 5.0
  } else {
    fail "expected four channel macros, found [llength $channels]"
  }
  check_pin_row "core clock" core_clk north [expr {$width / 2}] 1.0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in [concat $group_a $peak_port $group_b]} {
      continue
    }
    if {[pin_edge $name] ne "north"} {
      fail "$name is on the [pin_edge $name] edge, not north"
    }
  }
}

# MACROS AND KEEP-OUTS
if {$level ne "bdd_channel"} {
  source $::env(BDD_FLOW)/bdd_top/macro_checks.tcl
}

# SCAN CHAINS
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend loads {*}[signal_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc port_source {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  return $net
}

array set chained {}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out root
  set net [port_source $scan_in]
  set order {}
  set ended ""
  while {$net ne "NULL" && [llength $order] < 100000} {
    set next ""
    foreach load [signal_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq $scan_out} {
          set ended $scan_out
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || $ended ne ""} {
      break
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  set label "chain $scan_in to $scan_out"
  if {$ended eq ""} {
    fail "$label does not reach $scan_out"
    continue
  }
  set roots [lsort -unique [lmap inst $order {clock_root [[$inst findITerm CLK] getNet]}]]
  if {$roots ne [list $root]} {
    fail "$label crosses clock domains: $roots"
  }
  set seen_rising 0
  set misordered 0
  foreach inst $order {
    if {[falling_edge $inst]} {
      incr misordered $seen_rising
    } else {
      set seen_rising 1
    }
  }
  if {$misordered} {
    fail "$label has falling-edge flops after rising-edge ones"
  }
  if {[llength $order] && [synchronizer_first [lindex $order end]]} {
    fail "$label ends on the synchronizer stage [[lindex $order end] getName]"
  }
  set falling [llength [lmap inst $order {expr {[falling_edge $inst] ? $inst : [continue]}}]]
  pass [format "%s: %d flops on %s, %d falling-edge first" $label [llength $order] $root $falling]
  foreach inst $order {
    set chained([$inst getName]) 1
  }
}

set scan_enable [port_source scan_en]
array set enabled {}
foreach load [signal_loads $scan_enable] {
  if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SE"} {
    set enabled([[$load getInst] getName]) 1
  }
}
# Spare flops stay plain and outside the chains, with D and CLK on their
# group's tie net (flow/spares.tcl).
proc spare_flop {inst} {
  set clock [[$inst findITerm CLK] getNet]
  return [expr {[regexp {^spare\d+_\d+$} [$inst getName]] && $clock ne "NULL" && [string match spare*_tie_lo [$clock getName]]}]
}

set flops 0
set plain 0
set spares 0
set unchained 0
set loose_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC)} $master]} {
    if {[spare_flop $inst]} {
      incr spares
      continue
    }
    incr plain
  }
  if {![string match SDF* $master]} {
    continue
  }
  incr flops
  if {![info exists chained([$inst getName])]} {
    incr unchained
  }
  if {![info exists enabled([$inst getName])]} {
    incr loose_enable
  }
}
foreach {count message} [list $plain "flops without scan" $unchained "scan flops outside every chain" \
  $loose_enable "scan enables not driven by scan_en"] {
  if {$count} {
    fail "$count $message"
  }
}
if {[llength $scan_chains] == 3 && !$plain && !$unchained && !$loose_enable} {
  pass "$flops scan flops in 3 chains, every scan enable on scan_en; $spares spare flops tied off"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
