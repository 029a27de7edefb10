set failures 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::env(BDD_MODE) $::env(BDD_CORNER) $text"
}

# DESIGN
source [file dirname [info script]]/../clock_report/liberty.tcl
read_verilog $::env(BDD_TOP_NETLIST)
read_verilog $::env(BDD_CHANNEL_NETLIST)
link_design bdd_top

set channels [get_cells -filter "ref_name == bdd_channel" u_channel*]
verdict [expr {[llength $channels] == 4}] "[llength $channels] channel instances linked"
set leaves 0
set unbound 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  set reference [get_property $cell ref_name]
  if {![info exists known($reference)]} {
    set known($reference) [expr {[llength [get_lib_cells -quiet */$reference]] > 0}]
  }
  if {!$known($reference)} {
    incr unbound
    if {$unbound <= 5} {
      puts "unlinked [get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
}
verdict [expr {$leaves > 0 && $unbound == 0}] "$unbound of $leaves leaf cells without a Liberty cell"

# PARASITICS
read_spef $::env(BDD_TOP_SPEF)
foreach channel $channels {
  read_spef -path [get_full_name $channel] $::env(BDD_CHANNEL_SPEF)
}
set ::env(BDD_FLAT) 1

# Placed levels have no tree yet and are timed with ideal clocks. With a
# tree, the constraints are read as sign-off reads them, with the tree
# built: at_mean_arrival then sets each port budget at the registers' mean
# clock arrival. Read with ideal clocks, every port budget started at 0,
# half a cycle ahead of the registers (run top-13: hold -525.2 ps on
# scan_in[12], which is no failure of the layout).
if {![info exists ::env(BDD_IDEAL_CLOCKS)]} {
  set ::clock_tree_built 1
}
source $::env(BDD_SDC)
if {![info exists ::env(BDD_IDEAL_CLOCKS)]} {
  set_propagated_clock [all_clocks]
}
report_parasitic_annotation -report_unannotated > $::env(BDD_OUT)/annotation_$::env(BDD_MODE)_$::env(BDD_CORNER).rpt
set file [open $::env(BDD_OUT)/annotation_$::env(BDD_MODE)_$::env(BDD_CORNER).rpt]
set annotation [read $file]
close $file
set names {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {[string match " *" $line] && $section eq "unannotated"} {
    lappend names [string trim $line]
  } elseif {[string trim $line] ne "" && ![string match " *" $line]} {
    error "unparsed line in the annotation report: $line"
  }
}
if {![info exists counts] || ![dict exists $counts unannotated]} {
  error "no count of unannotated drivers in the annotation report"
}
set listed [dict get $counts unannotated]

# Dummy clock loads and spare outputs drive no net and have nothing to
# annotate, so only drivers of a net with loads are counted.
set unannotated 0
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    error "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "unannotated $name"
    }
  }
}
verdict [expr {$unannotated <= $::env(BDD_UNANNOTATED_MAX)}] \
  "$unannotated of $listed unannotated drivers have loads, at most $::env(BDD_UNANNOTATED_MAX)"
if {[dict exists $counts "partially unannotated"]} {
  set partial [dict get $counts "partially unannotated"]
  verdict [expr {$partial <= $::env(BDD_UNANNOTATED_MAX)}] \
    "$partial partially annotated drivers, at most $::env(BDD_UNANNOTATED_MAX)"
}

# SLACK
foreach side {max min} name {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  verdict [expr {$worst >= 0}] [format "%s WNS %.1f ps, TNS %.1f ps" $name [expr {$worst * 1e12}] [expr {$total * 1e12}]]
}

# WORST PATHS
# The worst setup and hold path through (-through) or to (-to) a set of
# pins, as a verdict line and a full report named after the group. With
# hold_extra, the hold line also gives the slack against a requirement that
# many ps larger.
proc worst_paths {how pins label group {hold_extra 0}} {
  foreach side {max min} name {setup hold} {
    set paths [find_timing_paths $how $pins -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      verdict 0 "no $name path $label"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set text [format "%s %s, worst slack %.1f ps from %s to %s" $name $label $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$name eq "hold" && $hold_extra > 0} {
      append text [format " (%.1f ps against a requirement %.0f ps larger)" [expr {$slack - $hold_extra}] $hold_extra]
    }
    verdict [expr {$slack >= 0}] $text
    report_checks $how $pins -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      > $::env(BDD_OUT)/${group}_${name}_$::env(BDD_MODE)_$::env(BDD_CORNER).rpt
  }
}

# BANK PORTS
# Reads into the channels, then requests out of them to the banks.
set read_data [get_pins -quiet u_channel*/mem_rd_data*]
set requests [get_pins -quiet {u_channel*/mem_rd_en u_channel*/mem_rd_set* u_channel*/mem_rd_bank* u_channel*/mem_rd_addr* u_channel*/mem_wr_*}]
foreach {group pins} [list mem_rd_data $read_data requests $requests] {
  if {[llength $pins] == 0} {
    verdict 0 "no $group pins on the channels"
  } else {
    worst_paths -through $pins "through $group" $group
  }
}

# SRAM INPUTS
# Every path that ends at a macro's data, address and enable pins, from the
# channels and from the top's own registers. The hold requirement there is
# the typical view's 50 ps; the hold line also gives the slack against
# 71 ps, the flops' median hold spread at SS applied to it (plan, "SRAM
# timing at SS and FF").
set sram_cell fakeram_256x128
if {[info exists ::env(BDD_SRAM_CELL)]} {
  set sram_cell $::env(BDD_SRAM_CELL)
}
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_cell"]
set sram_inputs {}
foreach sram $srams {
  foreach pin [get_pins -quiet -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend sram_inputs $pin
    }
  }
}
# In shift mode the SRAM clock gates' test enable is held at 1 by case
# analysis, and OpenSTA passes no clock edge through a gate so held: the
# macros are unclocked here and have no path to time. The sign-off times
# them; this check says so and judges func mode only.
if {[llength $srams] != 16 || [llength $sram_inputs] == 0} {
  verdict 0 "[llength $srams] SRAM macros and [llength $sram_inputs] SRAM input pins found, 16 macros expected"
} elseif {$::env(BDD_MODE) eq "shift"} {
  puts "SKIP $::env(BDD_MODE) $::env(BDD_CORNER) SRAM inputs not timed: the SRAM clock gates' test enable is held at 1, and no clock edge passes them in this analysis"
} else {
  worst_paths -to $sram_inputs "to SRAM inputs" sram_inputs 21.0
}
puts "DONE $::env(BDD_MODE) $::env(BDD_CORNER)"
exit [expr {$failures > 0}]
