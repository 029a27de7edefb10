# The held route's own check, in a session of its own on the routed patch.
# While the other nets are held as fixed copies, the router does not see
# two kinds of fault: a new cell placed under a held wire (both fixed), and
# corner spacing against a held wire (third trial of the held route: 14
# corner-spacing faults and four shorts that sign-off's routing check
# found and the router's report did not). Here the router's checker reads
# the whole routed database, in the box around every net that the route
# made, and a fault is the route's when it touches one of those nets or a
# cell on one. Each other net in such a fault was held; it goes into
# BDD_ECO_FREE, and the stage starts again with it routed too. A fault
# between the route's own nets alone, or against a supply net, stops the
# stage.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(BDD_CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set stream [open $::env(BDD_ECO_ROUTED)]
set routed [split [string trim [read $stream]] \n]
close $stream
if {[llength $routed] == 0} {
  utl::error FLW 1030 "No routed net listed in $::env(BDD_ECO_ROUTED)"
}
set ours [dict create]
set box {}
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 1031 "Routed net $name has no wire"
  }
  dict set ours net:$name 1
  foreach iterm [$net getITerms] {
    dict set ours inst:[[$iterm getInst] getName] 1
  }
  # The net's extent: its global route guides and its cells.
  set rects {}
  foreach guide [$net getGuides] {
    lappend rects [$guide getBox]
  }
  foreach iterm [$net getITerms] {
    lappend rects [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend rects [$bpin getBBox]
    }
  }
  foreach rect $rects {
    set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
}
if {$box eq {}} {
  utl::error FLW 1036 "ECO route check: the routed nets have no extent"
}
set margin [expr {round(1.0 * $micron)}]
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
              [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
utl::info FLW 1032 "ECO route check: [llength $routed] routed nets, box [join [lmap v $box {format %.3f [expr {double($v) / $micron}]}] { }] um"

set report $::env(BDD_ECO_CHECK_REPORT)
drt::check_drc -box $box -output_file $report
set stream [open $report]
set text [read $stream]
close $stream

set faults 0
set free {}
set stuck {}
foreach {all type sources where} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]+)} $text] {
  set mine 0
  set sources [split [string trim $sources] { }]
  foreach source $sources {
    if {[dict exists $ours $source]} {
      set mine 1
    }
  }
  if {!$mine} {
    continue
  }
  incr faults
  set others {}
  foreach source $sources {
    if {[dict exists $ours $source] || ![string match net:* $source]} {
      continue
    }
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend others [$net getName]
    }
  }
  if {[llength $others] == 0} {
    lappend stuck "$type ($sources) at $where"
  }
  lappend free {*}$others
}
set free [lsort -unique $free]
utl::info FLW 1033 "ECO route check: $faults faults on the route's nets, [llength $free] held nets in them"
if {[llength $stuck] > 0} {
  utl::error FLW 1034 "ECO route check: faults among the route's own nets or against supply: [join $stuck {; }]"
}
if {[llength $free] > 0} {
  set stream [open $::env(BDD_ECO_FREE) a]
  puts $stream [join $free \n]
  close $stream
  utl::error FLW 1035 "ECO route check: held nets to route again: [join $free {, }]"
}
