source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BDD_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}

set block [ord::get_db_block]

# HELD NETS
# eco/hold.py gave every net that kept its wires a fixed copy, the special
# net eco_hold_ID with the wire's shapes, so that the router routes the
# patch's nets around the others and leaves those where they are. While it
# routes, each held net is out of its sight: its cells' pins disconnected,
# wire detached, guides cleared. A special net that keeps its pins stops
# the router's last step (a crash while it writes access points, first
# trial), and a port left without a net stops it as it reads the design, so
# a held net keeps its port and the router sees a net of one pin.
set ::held {}
foreach copy [$block getNets] {
  if {[regexp {^eco_hold_([0-9]+)$} [$copy getName] all id]} {
    set net [odb::dbNet_getNet $block $id]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 1021 "Held copy [$copy getName] has no routed net"
    }
    set wire [$net getWire]
    set iterms [$net getITerms]
    foreach iterm $iterms { $iterm disconnect }
    $wire detach
    $net clearGuides
    dict set ::held $id [list $copy $wire $iterms]
  }
}
utl::info FLW 1018 "ECO route: [dict size $::held] nets held"

# Puts a held net back as it was and deletes its copy.
proc release_net {id} {
  lassign [dict get $::held $id] copy wire iterms
  set net [odb::dbNet_getNet [ord::get_db_block] $id]
  $copy destroySWires
  odb::dbNet_destroy $copy
  foreach iterm $iterms { $iterm connect $net }
  $wire attach $net
  dict unset ::held $id
  return $net
}

# GLOBAL ROUTE
# The patch left every net that it changed without wires, and the global
# router takes only those.
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
utl::info FLW 1011 "ECO route: [llength $unrouted] nets without wires"
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# A pin that the router finds no access point for (DRT-1231) can lie on a
# net that the patch never touched. That net loses its wires too and the
# route starts again, at most three times.
# The first pass stops after ten iterations: the new nets had converged by
# then in the first trial (118 violations down to one, against a held
# wire), and later iterations only moved the new nets about that one.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args -droute_end_iter 10} message]} {
    break
  }
  if {$attempt > 3 || ![regexp {DRT-1231|access point} $message]} {
    utl::error FLW 1012 "Detailed route failed: $message"
  }
  set freed 0
  foreach {all name} [regexp -all -inline {net ([^ ,]+)} $message] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted $name
      incr freed
    }
  }
  if {$freed == 0} {
    utl::error FLW 1013 "Detailed route failed on a net that cannot be freed: $message"
  }
  utl::info FLW 1014 "ECO route attempt $attempt: $freed nets freed after $message"
  global_route -congestion_iterations 30 -verbose
}
set violations [drt::detailed_route_num_drvs]

# A held wire can stand where a new net must reach its pin. If violations
# remain after the first pass, each held net whose copy the router's report
# names, or whose copy lies within 0.1 um of a violation on its layer or
# the next (the report names only one net for some shorts), is added to
# BDD_ECO_FREE and the session stops, and the stage starts again from the
# patched database with those nets routed too (eco/eco.mk). Within one
# session, the router keeps the shapes of a copy deleted after its first
# run (seen in the third trial: shorts against no net where the copy had
# stood). With no held net nearby, the router goes on for its full count
# of iterations.
proc near_copies {block text} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set layers [[$block getTech] getLayers]
  set found {}
  foreach {all id} [regexp -all -inline {net:eco_hold_([0-9]+)} $text] {
    lappend found $id
  }
  set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {all x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set box [list [expr {round(($x1 - 0.1) * $dbu)}] [expr {round(($y1 - 0.1) * $dbu)}] \
                  [expr {round(($x2 + 0.1) * $dbu)}] [expr {round(($y2 + 0.1) * $dbu)}]]
    set level [[[$block getTech] findLayer $layer] getRoutingLevel]
    dict for {id entry} $::held {
      set copy [lindex $entry 0]
      foreach swire [$copy getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox xMax] < [lindex $box 0] || [$sbox xMin] > [lindex $box 2] ||
              [$sbox yMax] < [lindex $box 1] || [$sbox yMin] > [lindex $box 3]} {
            continue
          }
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set bottom [[$via getBottomLayer] getRoutingLevel]
            set top [[$via getTopLayer] getRoutingLevel]
          } else {
            set bottom [[$sbox getTechLayer] getRoutingLevel]
            set top $bottom
          }
          if {$level == 0 || ($bottom <= $level + 1 && $top >= $level - 1)} {
            lappend found $id
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

if {$violations > 0} {
  set report [open $::env(REPORTS_DIR)/eco1_drc.rpt]
  set text [read $report]
  close $report
  set blocking [near_copies $block $text]
  if {[llength $blocking] > 0} {
    set names {}
    foreach id $blocking {
      lappend names [[odb::dbNet_getNet $block $id] getName]
    }
    set free [open $::env(BDD_ECO_FREE) a]
    puts $free [join $names "\n"]
    close $free
    utl::error FLW 1019 "ECO route: $violations violations beside held nets, to route again: [join $names {, }]"
  }
  detailed_route {*}$route_args -droute_end_iter 64
  set violations [drt::detailed_route_num_drvs]
}

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args -droute_end_iter 64
  set violations [drt::detailed_route_num_drvs]
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

utl::info FLW 1015 "ECO route: $violations violations"
if {$violations > 0} {
  utl::error FLW 1016 "Detailed routing left $violations violations, see $::env(REPORTS_DIR)/eco1_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 1017 "The ECO left unrouted nets"
}

foreach id [dict keys $::held] {
  release_net $id
}
foreach net [$block getNets] {
  if {[string match eco_hold_* [$net getName]]} {
    utl::error FLW 1020 "The ECO left the held copy [$net getName]"
  }
}
# The nets that this route made, for eco/route_check.tcl.
if {[info exists ::env(BDD_ECO_ROUTED)]} {
  set stream [open $::env(BDD_ECO_ROUTED) w]
  puts $stream [join [lsort -unique $unrouted] \n]
  close $stream
}
global_connect
write_db $::env(BDD_ECO_DB)
