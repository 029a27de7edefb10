# DESIGN
# The channels are leaf cells from their timing view (BDD_ANALYSIS view),
# or their own netlist with its parasitics (flat).
set analysis $::env(BDD_ANALYSIS)
set flat [expr {$analysis eq "flat"}]
if {!$flat} {
  set ::env(BDD_EXTRA_LIBS) $::env(BDD_CHANNEL_VIEW)
}
source [file dirname [info script]]/../clock_report/liberty.tcl
read_verilog $::env(BDD_TOP_NETLIST)
if {$flat} {
  read_verilog $::env(BDD_CHANNEL_NETLIST)
}
link_design bdd_top

set channels [get_cells -filter "ref_name == bdd_channel" *]
if {[llength $channels] != $::env(BDD_CHANNEL_COUNT)} {
  error "[llength $channels] channel instances, $::env(BDD_CHANNEL_COUNT) expected"
}
foreach channel $channels {
  if {[get_property $channel is_hierarchical] != $flat} {
    error "[get_full_name $channel] is [expr {$flat ? "a leaf cell" : "hierarchical"}] in the $analysis analysis"
  }
}
set prefixes [lmap channel $channels {string cat [get_full_name $channel] /}]

# PARASITICS
read_spef $::env(BDD_TOP_SPEF)
if {$flat} {
  foreach channel $channels {
    read_spef -path [get_full_name $channel] $::env(BDD_CHANNEL_SPEF)
  }
  set ::env(BDD_FLAT) 1
}

# CONSTRAINTS
# Read as sign-off reads them: the tree is built, so the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BDD_SDC)
set_propagated_clock [all_clocks]

# BOUNDARY
# In the flat analysis a path meets only leaf pins, so each channel pin is
# found from the net inside the channel that its port drives or loads.
proc channel_of {name} {
  foreach prefix $::prefixes {
    if {[string first $prefix $name] == 0} {
      return [string range $prefix 0 end-1]
    }
  }
  return ""
}

if {$flat} {
  set boundary_of {}
  foreach channel $channels {
    foreach pin [get_pins -of_objects $channel] {
      set term [$pin term]
      if {$term eq "NULL" || [$term net] eq "NULL"} {
        continue
      }
      dict lappend boundary_of [get_full_name [$term net]] [get_full_name $pin]
    }
  }
}

proc inner_boundary {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return {}
  }
  set name [get_full_name $net]
  if {![dict exists $::boundary_of $name]} {
    return {}
  }
  return [dict get $::boundary_of $name]
}

# The channel pins that a path crosses, in order.
proc crossings {path_end} {
  set found {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {!$::flat} {
      if {[channel_of $name] ne "" && ![get_property $pin is_clock]} {
        lappend found $name
      }
      continue
    }
    if {$previous ne ""} {
      set previous_name [get_full_name $previous]
      set same_cell [expr {[file dirname $previous_name] eq [file dirname $name]}]
      set previous_net [get_nets -quiet -of_objects $previous]
      set net [get_nets -quiet -of_objects $pin]
      if {!$same_cell && $previous_net ne $net} {
        if {[channel_of $previous_name] ne ""} {
          lappend found {*}[inner_boundary $previous]
        }
        if {[channel_of $name] ne ""} {
          lappend found {*}[inner_boundary $pin]
        }
      }
    }
    set previous $pin
  }
  return $found
}

proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return ""
  }
  return [get_property $clock name]
}

# One row a path: slack, both ends, their clocks, then the key that the
# other analysis looks it up by (start and end outside every channel, and
# the channel pins between).
proc describe {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set top_start [expr {[channel_of $start] eq "" ? $start : ""}]
  set top_end [expr {[channel_of $end] eq "" ? $end : ""}]
  return [list [format %.1f [get_property $path_end slack]] $start $end \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
    $top_start [join [crossings $path_end] ,] $top_end]
}

set report_options {-format full_clock_expanded -fields {slew cap hierarchical_pins} -digits 1}
sta::parse_report_path_options view_compare report_options full_clock_expanded 1

proc report_path {path_end title file} {
  set stream [open $file a]
  puts $stream "\n==== $title"
  close $stream
  sta::redirect_file_append_begin $file
  sta::report_path_ends [list $path_end]
  sta::redirect_file_end
}

set sides {setup max hold min}
set stem $::env(BDD_OUT)/${analysis}_$::env(BDD_MODE)_$::env(BDD_CORNER)

# WORST PATHS ACROSS THE BOUNDARY
# Several endpoints inside a channel can share one key, so more paths are
# asked for than are kept.
if {$::env(BDD_FIND)} {
  set count $::env(BDD_PATHS)
  set boundary_pins [get_pins -of_objects $channels]
  set table [open $stem.found.tsv w]
  file delete $stem.found.rpt
  foreach check $::env(BDD_CHECKS) {
    set path_ends [find_timing_paths -path_delay [dict get $sides $check] -through $boundary_pins \
      -group_path_count [expr {4 * $count}] -endpoint_path_count 1 -sort_by_slack]
    set kept {}
    set rank 0
    foreach path_end $path_ends {
      set row [describe $path_end]
      set key [lrange $row 5 7]
      if {[lindex $key 1] eq ""} {
        error "no channel pin found on a path through the channels ([lindex $row 1] to [lindex $row 2])"
      }
      if {$key in $kept} {
        continue
      }
      lappend kept $key
      incr rank
      puts $table [join [list $check $rank {*}$row] \t]
      report_path $path_end "$check $rank" $stem.found.rpt
      if {$rank == $count} {
        break
      }
    }
    puts "found $check $rank"
  }
  close $table
}

# THE OTHER ANALYSIS' PATHS
proc find_object {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "$name not found in the $::analysis analysis"
  }
  return $pin
}

# A path that ends inside a channel is found by its channel pin and the
# capturing clock, since a pin can have checks against both clocks. One that
# starts inside is found by its channel pin alone: after a few queries in one
# session, OpenSTA returns no path for a -from of the launching clock.
proc query {check top_start boundary top_end end_clock} {
  set arguments [list -path_delay [dict get $::sides $check]]
  if {$top_start ne ""} {
    set pin [find_object $top_start]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      lappend arguments -from $pin
    } else {
      lappend arguments -through $pin
    }
  }
  set pins [split $boundary ,]
  foreach name [lrange $pins 0 end-1] {
    lappend arguments -through [find_object $name]
  }
  set last [find_object [lindex $pins end]]
  lappend arguments -through $last
  if {$top_end ne ""} {
    lappend arguments -to [find_object $top_end]
  } elseif {$end_clock ne ""} {
    lappend arguments -to [get_clocks $end_clock]
  }
  return $arguments
}

if {[info exists ::env(BDD_MATCH)] && $::env(BDD_MATCH) ne ""} {
  set source [open $::env(BDD_MATCH)]
  set rows [split [string trimright [read $source] \n] \n]
  close $source
  set table [open $stem.timed.tsv w]
  file delete $stem.timed.rpt
  foreach line $rows {
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 10} {
      error "unparsed line in $::env(BDD_MATCH): $line"
    }
    lassign $fields check rank slack start end start_clock end_clock top_start boundary top_end
    set path_ends [find_timing_paths {*}[query $check $top_start $boundary $top_end $end_clock] \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
      puts $table [join [list $check $rank none "" "" "" "" "" "" ""] \t]
      continue
    }
    set path_end [lindex $path_ends 0]
    puts $table [join [list $check $rank {*}[describe $path_end]] \t]
    report_path $path_end "$check $rank" $stem.timed.rpt
  }
  close $table
  puts "timed [llength [lsearch -all -inline -not $rows {}]]"
}
puts "DONE $analysis $::env(BDD_MODE) $::env(BDD_CORNER)"
