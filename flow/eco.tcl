source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BDD_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set corner_names {slow SS fast FF}

# VIOLATIONS
# Pins over a limit at one corner, counted from the checker's own report.
# A line that is neither a heading nor a pin row stops the stage.
proc count_violators {check corner} {
  sta::redirect_string_begin
  report_check_types -$check -violators -scenes $corner
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {\(VIOLATED\)$} $line]} {
      incr count
    } elseif {$line ne "" && ![regexp {^(max (slew|capacitance|fanout)|Pin\s+Limit|-+)} $line]} {
      utl::error FLW 977 "Unread line in the $check report: $line"
    }
  }
  return $count
}

# One row a corner: worst and total slack in ps, then the pins over the
# slew, capacitance and fanout limits.
proc violation_rows {stage mode} {
  global corner_names
  set rows {}
  dict for {corner label} $corner_names {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      set worst [sta::worst_slack_scene $scene $side]
      if {$worst > 1e-6} {
        utl::error FLW 978 "No $side paths are timed at $label in $mode mode"
      }
      lappend figures [format %.1f [expr {$worst * 1e12}]] \
        [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    foreach check {max_slew max_capacitance max_fanout} {
      lappend figures [count_violators $check $corner]
    }
    lappend rows [format "%-6s %-6s %-6s %12s %12s %12s %12s %6s %6s %6s" $stage $mode $label {*}$figures]
  }
  return $rows
}

set report_heading [format "%-6s %-6s %-6s %12s %12s %12s %12s %6s %6s %6s" \
  stage mode corner setup_wns setup_tns hold_wns hold_tns slew cap fanout]

# PARASITICS
# Extraction rewrites the wires of the database that it reads, and the
# detailed router then finds shorts all over it. So only the timing
# sessions extract, and the repair reads the SPEF that the session before
# it wrote from the same routed database.
set spef $::env(BDD_ECO_SPEF)

# TIMING ONLY
# With BDD_ECO_MODE set, the database is timed as sign-off times it, with
# the mode's case analysis, and its rows are added to the report.
if {[info exists ::env(BDD_ECO_MODE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [dict keys $corner_names] {
    read_spef -corner $corner $spef
  }
  unset -nocomplain ::env(BDD_SCAN_FREE)
  set ::clock_tree_built 1
  source $::env(BDD_ECO_SDC)
  set report $::env(BDD_ECO_REPORT)
  set new [expr {![file exists $report]}]
  set stream [open $report a]
  if {$new} {
    puts $stream $report_heading
  }
  foreach row [violation_rows $::env(BDD_ECO_STAGE) $::env(BDD_ECO_MODE)] {
    puts $row
    puts $stream $row
  }
  close $stream
  exit
}

# Nets that the repairs change are estimated from placement until they are
# routed again, so the estimate goes in first and the extraction over it.
estimate_parasitics -placement
foreach corner [dict keys $corner_names] {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# Read as the clock-tree stage reads them, with scan enable and test mode
# left free, so that shift paths take part in the hold repair.
set ::clock_tree_built 1
source $::env(BDD_SDC_FILE)
set_propagated_clock [all_clocks]

puts $report_heading
foreach row [violation_rows route flow] {
  puts $row
}

# CELLS AND NETS BEFORE
# A cell is known by its outline and pin shapes, so that a swap to another
# threshold voltage of the same footprint neither moves it nor reroutes it.
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set footprints($name) $shapes
  }
  return $footprints($name)
}

proc placement_snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc connection_snapshot {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list {} [$bterm getName]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

remove_fillers
set cells_before [placement_snapshot]
set nets_before [connection_snapshot]

# REPAIR
# The database is timed here with the extraction that sign-off makes, so the
# repairs keep only a few ps of margin (BDD_ECO_SETUP_MARGIN and
# BDD_ECO_HOLD_MARGIN), not the clock-tree stage's margins for estimates. With
# those, channel-13 got 289 hold buffers where sign-off's hold was met.
set ::env(SETUP_SLACK_MARGIN) [expr {[info exists ::env(BDD_ECO_SETUP_MARGIN)] ? $::env(BDD_ECO_SETUP_MARGIN) : 5}]
set ::env(HOLD_SLACK_MARGIN) [expr {[info exists ::env(BDD_ECO_HOLD_MARGIN)] ? $::env(BDD_ECO_HOLD_MARGIN) : 3}]
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# LEGALIZE
# Only new cells and cells of a new footprint may move. Every other cell is
# locked while the placer runs and gets its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [footprint [$inst getMaster]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS AND NETS
set cells_after [placement_snapshot]
set changed_cells {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
    dict set changed_cells $name 1
  }
}
set removed_cells 0
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed_cells
  }
}

# A net is routed again when its pins changed or one of its cells was
# added, moved or given a new footprint.
proc changed_nets {before after cells} {
  set changed {}
  dict for {name pins} $after {
    set differs [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
    foreach pin $pins {
      if {$differs} {
        break
      }
      set differs [dict exists $cells [lindex $pin 0]]
    }
    if {$differs} {
      dict set changed $name 1
    }
  }
  return $changed
}

# The old wire of such a net ends on pins that are no longer there, so it
# is removed and the net routed from new guides.
set rerouted [changed_nets $nets_before [connection_snapshot] $changed_cells]
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "ECO cells: [dict size $changed_cells] added, moved or of a new footprint, $removed_cells removed"
utl::info FLW 972 "ECO nets routed again: [dict size $rerouted]"

filler_placement $::env(FILL_CELLS)
check_placement

# ROUTE
# The detailed router rips up and routes every net in its first passes,
# however small the change. On the top that took 25 minutes with four
# threads before the first repair pass. So every other net is held as a
# special net while the router runs, with its wire copied into special
# shapes that the router only avoids, and gets its own wire back after.
# Its guides are set aside meanwhile, since the router rejects guides of a
# special net (DRT-0218).
proc hold_nets {free} {
  global block held_guides
  set held {}
  set held_guides {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $free [$net getName]]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }

    # Metal patches (RECT in DEF) belong to no path, so the path walk leaves
    # them out, and the router would then report each one as a minimum area
    # fault that it cannot mend. Each is four offsets in the wire's own
    # encoding (opcode 14 and three operands), taken from the point before
    # it on the layer of its path, which the decoder tracks.
    set patches {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) == 14} {
        lappend patches [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
      }
    }
    if {[llength $patches]} {
      $decoder begin $wire
      while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 4 || $opcode == 5} {
          lassign [$decoder getPoint] x y
        } elseif {$opcode == 8} {
          set patches [lassign $patches offsets]
          lassign $offsets x1 y1 x2 y2
          odb::dbSBox_create $special [$decoder getLayer] \
            [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        }
      }
      if {[llength $patches]} {
        utl::error FLW 979 "[$net getName]: [llength $patches] metal patches left after decoding"
      }
    }
    foreach guide [$net getGuides] {
      lappend held_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  utl::info FLW 973 "Nets held while routing: [llength $held]"
  return $held
}

proc release_nets {held} {
  global held_guides
  foreach net $held {
    $net destroySWires
    $net clearSpecial
  }
  foreach entry $held_guides {
    lassign $entry net layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# Nets with a wire on M1 or M2 over a changed cell would keep the router
# from its pins, so they are routed again as well.
proc nearby_nets {cells margin} {
  global block
  set step 500
  set grid {}
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $margin) / $step}]} {$x <= ([$box xMax] + $margin) / $step} {incr x} {
      for {set y [expr {([$box yMin] - $margin) / $step}]} {$y <= ([$box yMax] + $margin) / $step} {incr y} {
        dict set grid $x,$y 1
      }
    }
  }
  set nearby {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {![dict exists $nearby [$net getName]] && [$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {$layer eq "NULL" || [$layer getRoutingLevel] > 2} {
          continue
        }
        for {set x [expr {[$shape xMin] / $step}]} {$x <= [$shape xMax] / $step} {incr x} {
          for {set y [expr {[$shape yMin] / $step}]} {$y <= [$shape yMax] / $step} {incr y} {
            if {[dict exists $grid $x,$y]} {
              dict set nearby [$net getName] 1
            }
          }
        }
      }
    }
  }
  return $nearby
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
lappend route_args -output_drc $::env(REPORTS_DIR)/eco_drc.rpt

# A database that the repairs left as it was is written back unrouted.
set violations 0
set touched [expr {[dict size $changed_cells] + [dict size $rerouted] + $removed_cells}]
if {$touched} {
  # Global routing runs afresh for every net, which took under two minutes
  # on the top. Started incrementally ahead of the repairs, it stopped
  # repair_timing with GRT-0703 on a pin that a move had shifted.
  set grt_args [expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS)
    : {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}}]
  global_route {*}$grt_args -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set nearby [nearby_nets $changed_cells 300]
  utl::info FLW 980 "Nets beside the changed cells routed again: [dict size [dict remove $nearby {*}[dict keys $rerouted]]]"
  set held [hold_nets [dict merge $rerouted $nearby]]
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  release_nets $held
} else {
  utl::info FLW 981 "The repairs changed nothing, so nothing is routed again"
}

# ANTENNAS
# A diode changes the pins of its net, so each round routes those nets
# alone again.
set rounds [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 0}]
for {set round 0} {$touched && $round < $rounds && [check_antennas]} {incr round} {
  set nets_before [connection_snapshot]
  set cells_before [placement_snapshot]
  repair_antennas
  set changed_cells {}
  dict for {name place} [placement_snapshot] {
    if {![dict exists $cells_before $name]} {
      dict set changed_cells $name 1
    }
  }
  set free [changed_nets $nets_before [connection_snapshot] $changed_cells]
  set held [hold_nets [dict merge $free [nearby_nets $changed_cells 300]]]
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  release_nets $held
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# The stage fails on any violation that the router leaves, and on an open net.
utl::info FLW 974 "ECO routing violations: $violations"
if {$violations > 0} {
  utl::error FLW 975 "Detailed routing left $violations violations, see $::env(REPORTS_DIR)/eco_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 976 "The ECO left unrouted nets"
}

# The repaired nets are still estimated from placement here. The rows of the
# report after the ECO come from a new extraction.
puts $report_heading
foreach row [violation_rows repair flow] {
  puts $row
}

global_connect
write_db $::env(BDD_ECO_DB)
