source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(BDD_CHECK_DB)
source $::env(BDD_FLOW)/scan_cells.tcl
package require json

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(BDD_ECO_REPORT) w]

# PATCH
# The cones come from comparing the two syntheses against the cells that
# this database holds.
set names $::env(BDD_ECO_DIR)/database.txt
set stream [open $names w]
foreach inst [$block getInsts] {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
set patch_file $::env(BDD_ECO_DIR)/patch.json
exec {*}$::env(BDD_ECO_CONES) --database $names --out $patch_file > $::env(BDD_ECO_DIR)/cones.txt
set stream [open $patch_file]
set patch [json::json2dict [read $stream]]
close $stream

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "The patch names $name, which the database does not hold"
  }
  return $inst
}

# Nets whose wires no longer reach every pin are routed again.
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# NETS
foreach name [dict get $patch nets] {
  odb::dbNet_create $block $name
}

set ties 0
proc net_of {reference} {
  global block db ties
  if {[dict exists $reference net]} {
    return [$block findNet [dict get $reference net]]
  }
  if {[dict exists $reference const]} {
    # One tie cell for each pin, as the flow's tie repair leaves them.
    set value [dict get $reference const]
    set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set tie [odb::dbInst_create $block $master eco1_tie_$ties]
    set net [odb::dbNet_create $block eco1_tie_net_$ties]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    incr ties
    return $net
  }
  if {[dict exists $reference port]} {
    set index [dict get $reference index]
    set name [dict get $reference port][expr {$index eq "null" ? "" : "\[$index\]"}]
    set net [[$block findBTerm $name] getNet]
    touch $net
    return $net
  }
  set iterm [[inst_named [dict get $reference inst]] findITerm [dict get $reference pin]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [dict get $reference inst]_eco1_[dict get $reference pin]]
    $iterm connect $net
  }
  touch $net
  return $net
}

# CELLS
set added {}
set registers {}
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  set master_name [dict get $cell master]
  if {[dict get $cell register]} {
    set master_name [scan_twin $master_name]
    if {$master_name eq ""} {
      utl::error FLW 1002 "No scan twin for $name ([dict get $cell master])"
    }
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1003 "No cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1004 "Cannot create $name: the name is taken"
  }
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [net_of $reference]
  }
  lappend added $inst
  if {[dict get $cell register]} {
    lappend registers [list $inst [dict get $cell clock_partners]]
  }
}

# ENDPOINTS
# A changed register input takes its new net. An output port keeps its
# net and gets a buffer of its own, as every output has, and the old
# driver leaves the net.
set dropped {}
set output_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach endpoint [dict get $patch endpoints] {
  set net [net_of [dict get $endpoint net]]
  touch $net
  if {[dict exists $endpoint port]} {
    set name "[dict get $endpoint port]\[[dict get $endpoint index]\]"
    set port_net [[$block findBTerm $name] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend dropped [$iterm getInst]
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block $output_master eco1_output_[string map {[ _ ] {}} $name]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    touch $port_net
    lappend added $buffer
    set box [[$block findBTerm $name] getBBox]
    set pin_place([$buffer getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set iterm [[inst_named [dict get $endpoint inst]] findITerm [dict get $endpoint pin]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      set driver [$old getFirstOutput]
      if {$driver ne "NULL"} {
        lappend dropped [$driver getInst]
      }
    }
    $iterm disconnect
    $iterm connect $net
  }
}

# DEAD GATES
# Old drivers that feed nothing now go, and so do the gates before them
# that fed only those.
set removed {}
while {[llength $dropped]} {
  set inst [lindex $dropped 0]
  set dropped [lrange $dropped 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [is_flop [$master getName]] || [string match ICG* [$master getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    touch $net
    set driver [$net getFirstOutput]
    if {![$iterm isOutputSignal] && $driver ne "NULL"} {
      lappend dropped [$driver getInst]
    }
  }
  lappend removed [$inst getName]
  puts $report "removed [$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# PLACES
# Each new cell starts at the mean of the cells that it connects to, new
# cells taking part with the place found so far, and an output buffer
# beside its pin.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [lmap inst $added {$inst getName}]
foreach inst $added {
  set place([$inst getName]) {}
  if {[info exists pin_place([$inst getName])]} {
    set place([$inst getName]) $pin_place([$inst getName])
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    if {[info exists pin_place([$inst getName])]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[info exists place([$peer getName])]} {
          if {$place([$peer getName]) eq {}} {
            continue
          }
          lassign $place([$peer getName]) x y
        } else {
          lassign [centre $peer] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set place([$inst getName]) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $added {
  if {$place([$inst getName]) eq {}} {
    utl::error FLW 1005 "No place found for [$inst getName]"
  }
  lassign $place([$inst getName]) x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN
# A new register takes the clock leaf, scan enable and chain place of the
# nearest register on its clock: it shifts in what that register shifted
# in, and that register now shifts from it.
foreach entry $registers {
  lassign $entry inst partners
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach name $partners {
    set partner [$block findInst $name]
    if {$partner eq "NULL" || [$partner findITerm SI] eq "NULL" || [[$partner findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [centre $partner] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $partner
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1006 "No register on the clock of [$inst getName] to take its leaf and chain place from"
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set shift_in [[$best findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $shift_in
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $output
  touch $shift_in
  touch $output
  puts $report "chain [$inst getName] before [$best getName], clock [[[$best findITerm CLK] getNet] getName]"
}

# ROOM
# Fillers and decaps under and beside each new cell make way, and every
# other cell is locked while the placer legalizes the new ones.
set margin [expr {3 * [[$block getTech] getDbUnitsPerMicron]}]
set fillers_removed 0
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ni {CORE_SPACER CORE}} {
      continue
    }
    if {![string match FILLER_* [$other getName]]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
      puts $report "filler [$other getName] [[$other getMaster] getName]"
      odb::dbInst_destroy $other
      incr fillers_removed
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)

# WIRES
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $new_names {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

puts $report "cells added [llength $added], removed [llength $removed], fillers removed $fillers_removed"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "added %-40s %-24s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $report "nets to route [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "net $name"
}
close $report
utl::info FLW 1007 "ECO patch: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets to route"

global_connect
write_db $::env(BDD_ECO_DB)
