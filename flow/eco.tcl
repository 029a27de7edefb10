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

# OUTPUT DRIVERS
# An output pin whose driver stands more than BDD_ECO_OUTPUT_DRIVER_UM away
# gets a buffer of its own beside it. The level's timing model leaves out
# the wire between the last cell and an output pin, and a repeater 93 um
# from scan_out[13] put that arc 12.95 ps early in the top's views
# (release-1.0). The buffers go in before the parasitics are estimated:
# made afterwards, their nets stopped repair_design with EST-0104.
if {[info exists ::env(BDD_ECO_OUTPUT_DRIVER_UM)]} {
  set reach [expr {$::env(BDD_ECO_OUTPUT_DRIVER_UM) * [$block getDbUnitsPerMicron]}]
  set output_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set core [$block getCoreArea]
  set output_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }

    # The pin keeps its net, and the old driver and any other loads move to
    # a net of their own ahead of the buffer.
    set name [string trim [regsub -all {\W+} [$bterm getName] _] _]_output
    set feed [odb::dbNet_create $block ${name}_feed]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $feed
    }
    set buffer [odb::dbInst_create $block $output_master $name]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$output_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$output_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr output_buffers
  }
  utl::info FLW 982 "Output drivers: $output_buffers output pins given a buffer beside them"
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

# REPAIR
# The database is timed here with the extraction that sign-off makes, so the
# repairs keep only a few ps of margin (BDD_ECO_SETUP_MARGIN and
# BDD_ECO_HOLD_MARGIN), not the clock-tree stage's margins for estimates. With
# those, channel-13 got 289 hold buffers where sign-off's hold was met.
set ::env(SETUP_SLACK_MARGIN) [expr {[info exists ::env(BDD_ECO_SETUP_MARGIN)] ? $::env(BDD_ECO_SETUP_MARGIN) : 5}]
set ::env(HOLD_SLACK_MARGIN) [expr {[info exists ::env(BDD_ECO_HOLD_MARGIN)] ? $::env(BDD_ECO_HOLD_MARGIN) : 3}]
# Buffer removal and rebuffering estimate the new nets from global routing,
# which crashed OpenROAD (signal 11 in GlobalRouter::getPinGridPositions) on
# top-15's routed database. The ECO's setup repair sizes cells, swaps pins
# and swaps threshold voltages only.
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SETUP_MOVE_SEQUENCE) "sizeup,swap,vt_swap"
repair_design_helper

# SLEW SWAPS
# repair_design counted a 70-load net at 0.33 ns of slew as repaired and
# changed nothing (channel-15, sign-off limit 0.32 ns). The driver of a net
# still over the limit at either corner takes the next faster threshold
# voltage of its own footprint, which needs no new routing. A buffer split
# off such a net was legalized against a flop whose scan pin then had no
# access point (DRT-1231).
set swap_drivers {}
dict for {corner label} $corner_names {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner
  foreach line [split [sta::redirect_string_end] \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)$} $line -> pin_name]} continue
    set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {[lsearch -exact $swap_drivers $driver] < 0} {
      lappend swap_drivers $driver
    }
  }
}
set swaps 0
foreach driver $swap_drivers {
  set name [[$driver getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL faster] || [regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L faster]} {
    set master [[ord::get_db] findMaster $faster]
    if {$master ne "NULL" && [$master getWidth] == [[$driver getMaster] getWidth]} {
      $driver swapMaster $master
      incr swaps
    }
  }
}
utl::info FLW 983 "Slew swaps: $swaps of [llength $swap_drivers] drivers of nets over the slew limit moved to a faster threshold voltage"
# A net that a repair touches is estimated from placement from then on,
# which reads a long routed net short: on top-16 the repair read +25.3 ps
# and the routed result -6.6 ps. With BDD_ECO_SETUP_ROUNDS above one, the
# extraction is read again over every net that it holds and setup repaired
# again, so that each round starts from routed parasitics wherever the
# routing still stands.
set setup_rounds [expr {[info exists ::env(BDD_ECO_SETUP_ROUNDS)] ? $::env(BDD_ECO_SETUP_ROUNDS) : 1}]
for {set round 1} {$round <= $setup_rounds} {incr round} {
  if {$round > 1} {
    foreach corner [dict keys $corner_names] {
      read_spef -corner $corner $spef
    }
    utl::info FLW 979 "ECO setup round $round: worst slack at SS [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]] ps with the extraction read again"
  }
  repair_timing_helper -setup
}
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
# added, moved or given a new footprint. Its old wire ends on pins that are
# no longer there, so it is removed and the net routed from new guides.
set rerouted {}
dict for {name pins} [connection_snapshot] {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach pin $pins {
    if {$changed} {
      break
    }
    set changed [dict exists $changed_cells [lindex $pin 0]]
  }
  if {$changed} {
    dict set rerouted $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 971 "ECO cells: [dict size $changed_cells] added, moved or of a new footprint, $removed_cells removed"
utl::info FLW 972 "ECO nets routed again: [dict size $rerouted]"

filler_placement $::env(FILL_CELLS)
check_placement

# ROUTE
# The detailed router rips up and routes every net in its first two
# passes, however small the change. Holding the unchanged nets as special
# nets halved those passes on the top, but the router then left violations
# that it could not mend where a rerouted net met a held one at a cell's
# pins, so every net stays free.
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
  # The global router takes only the nets that have no wire (6,711 um of
  # them on top-13). Started incrementally ahead of the repairs instead, it
  # stopped repair_timing with GRT-0703 on a pin that a move had shifted.
  set grt_args [expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS)
    : {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}}]
  global_route {*}$grt_args -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # With BDD_ECO_REROUTE_ALL = 1, every signal net loses its wire and the
  # detailed router routes the whole block again from the guides, which the
  # routed database keeps and the global router has just given the changed
  # nets. Routed incrementally, the top stopped with DRT-1231 (no access
  # point for the SI pin of u_reduce/pair_low[11], a flop that no repair
  # touched) in every form tried, and a retry that removed the wires beside
  # that pin stalled at 556 violations. The new routing moves single paths
  # by tens of ps from what the repair timed, so the pass is timed again
  # from its own extraction before the stage hands it on (flow/eco.mk).
  if {[env_var_equals BDD_ECO_REROUTE_ALL 1]} {
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
    utl::info FLW 973 "ECO: $unrouted routed nets lose their wires and are routed again"
  }

  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
} else {
  utl::info FLW 981 "The repairs changed nothing, so nothing is routed again"
}

# ANTENNAS
set rounds [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 0}]
for {set round 0} {$touched && $round < $rounds && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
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

# The repaired nets are still estimated from placement here, and the
# routing has changed since the repair timed them. The stage judges this
# pass from the rows that a new extraction of its routing gives, and repairs
# again from that extraction while the pass misses (flow/eco.mk).
puts $report_heading
foreach row [violation_rows repair flow] {
  puts $row
}

global_connect
write_db $::env(BDD_ECO_DB)
