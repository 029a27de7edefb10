set failures 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::env(BDD_CORNER) $text"
}

# MODEL
# {pin {type related table}} with each table's index and values, read from
# the Liberty that write_timing_model gives: one group a line.
proc read_model {name} {
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,fF\)} $text]} {
    error "$name is not in ps and fF"
  }
  set arcs {}
  set groups {}
  set pin ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument]} {
      lappend groups $group
      switch -- $group {
        pin {
          set pin [string trim $argument \"]
        }
        timing {
          set related ""
          set type ""
          set tables {}
        }
        rise_constraint - fall_constraint - cell_rise - cell_fall {
          set table $group
          set index {}
        }
      }
    } elseif {[regexp {\{$} $line]} {
      error "unparsed group in $name: $line"
    } elseif {$line eq "\}"} {
      if {[llength $groups] == 0} {
        error "unbalanced brace in $name"
      }
      set groups [lassign [lreverse $groups] group]
      set groups [lreverse $groups]
      if {$group eq "timing"} {
        dict lappend arcs $pin [list $type $related $tables]
      }
    } elseif {[lindex $groups end] eq "timing"} {
      regexp {^related_pin\s*:\s*"([^"]+)";$} $line -> related
      regexp {^timing_type\s*:\s*(\S+);$} $line -> type
    } elseif {[lindex $groups end] in {rise_constraint fall_constraint cell_rise cell_fall}} {
      if {[regexp {^index_1\("([^"]+)"\);$} $line -> values]} {
        set index [split [string map {" " ""} $values] ,]
      } elseif {[regexp {^values\("([^"]+)"\);$} $line -> values]} {
        dict set tables $table [list $index [split [string map {" " ""} $values] ,]]
      }
    }
  }
  if {[llength $groups] != 0} {
    error "$name ends inside [join $groups /]"
  }
  return $arcs
}

# Linear in the load between the table's points, and beyond its ends along
# the nearest segment.
proc lookup {table load} {
  lassign $table index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set model [read_model $::env(BDD_LIB)]

# DESIGN
# The session is the one that wrote the model: no driving cell, the clocks
# propagated from a source latency of 0, no derate and no uncertainty.
source [file dirname [info script]]/liberty.tcl
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
foreach lef $::env(BDD_EXTRA_LEFS) {
  read_lef $lef
}
foreach view $::env(BDD_EXTRA_LIBS) {
  read_liberty $view
}
read_verilog $::env(BDD_NETLIST)
link_design $::env(BDD_DESIGN)

set ::env(BDD_VIEWS) 1
unset -nocomplain ::env(BDD_SCAN_FREE) ::env(BDD_FLAT)
source $::env(BDD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BDD_SPEF)
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# DESIGN FIGURES
# A setup or hold arc is the data's margin before or after the clock edge at
# the pin, with the input launched on the edge that captures it a period
# later. An output arc is the latest arrival at the pin from the clock edge.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc period {clock} {
  return [sta::time_sta_ui [[sta::find_clock $clock] period]]
}

proc input_arc {port type clock data} {
  regexp {^(setup|hold)_(rising|falling)$} $type -> check edge
  set edge_to [expr {$edge eq "rising" ? "-rise_to" : "-fall_to"}]
  set launch [expr {$edge eq "rising" ? {} : {-clock_fall}}]
  set_input_delay 0 -clock $clock {*}$launch [get_ports $port]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set slack [worst_slack -from [get_ports $port] -${data}_through [get_ports $port] \
    $edge_to [get_clocks $clock] -path_delay $side]
  unset_input_delay -clock $clock {*}$launch [get_ports $port]
  if {$slack eq ""} {
    return ""
  }
  return [expr {$check eq "setup" ? [period $clock] - $slack : -$slack}]
}

# {latest earliest} arrival at an output from the clock edge.
proc output_arc {port type clock data} {
  set launch [expr {$type eq "rising_edge" ? "-rise_from" : "-fall_from"}]
  set capture [expr {$type eq "rising_edge" ? {} : {-clock_fall}}]
  set_output_delay 0 -clock $clock {*}$capture [get_ports $port]
  set late [worst_slack $launch [get_clocks $clock] -${data}_to [get_ports $port] -path_delay max]
  set early [worst_slack $launch [get_clocks $clock] -${data}_to [get_ports $port] -path_delay min]
  unset_output_delay -clock $clock {*}$capture [get_ports $port]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [list [expr {[period $clock] - $late}] $early]
}

# The model's load is what the chip puts on the pin: the SDC's set_load.
proc port_load {port} {
  return [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
}

# COMPARISON
set tolerance $::env(BDD_ARC_TOLERANCE)
set earliest 0
set earliest_arc none
set compared 0
set worst {input 0 output 0}
set worst_arc {input none output none}
set skipped {}
set missing {}
dict for {port entries} $model {
  foreach entry $entries {
    lassign $entry type clock tables
    if {$type in {combinational min_clock_tree_path max_clock_tree_path}} {
      dict incr skipped "$type arcs"
      continue
    }
    # The design bounds its asynchronous inputs with set_max_delay, which
    # the model leaves out, so the two figures differ by design.
    set asynchronous 0
    foreach pattern $::env(BDD_ASYNC_PORTS) {
      if {[string match $pattern $port]} {
        set asynchronous 1
      }
    }
    if {$asynchronous} {
      dict incr skipped "$type arcs of asynchronous inputs"
      continue
    }
    if {![regexp {^(setup|hold)_(rising|falling)$|^(rising|falling)_edge$} $type]} {
      lappend missing "$port: unknown arc type $type"
      continue
    }
    if {[llength [get_clocks -quiet $clock]] == 0} {
      lappend missing "$port: $type related to $clock, which is no clock"
      continue
    }
    set output [string match *_edge $type]
    foreach data {rise fall} {
      set table_name [expr {$output ? "cell_$data" : "${data}_constraint"}]
      if {![dict exists $tables $table_name]} {
        lappend missing "$port: $type has no $table_name"
        continue
      }
      set table [dict get $tables $table_name]
      if {$output} {
        set expected [lookup $table [port_load $port]]
        set measured [output_arc $port $type $clock $data]
        if {$measured ne ""} {
          set measured [lassign $measured late]
          if {$expected - $measured > $earliest} {
            set earliest [expr {$expected - $measured}]
            set earliest_arc "$port $type $data to $clock"
          }
          set measured $late
        }
      } else {
        set expected [lindex $table 1 0]
        set measured [input_arc $port $type $clock $data]
      }
      if {$measured eq ""} {
        lappend missing "$port: $type $data to $clock has no path in the design"
        continue
      }
      set difference [expr {$expected - $measured}]
      puts [format "ARC %-16s %-14s %-8s %-4s model %9.2f design %9.2f difference %6.2f" \
        $port $type $clock $data $expected $measured $difference]
      incr compared
      set kind [expr {$output ? "output" : "input"}]
      if {abs($difference) > abs([dict get $worst $kind])} {
        dict set worst $kind $difference
        dict set worst_arc $kind "$port $type $data to $clock"
      }
    }
  }
}

# REQUIRED ARCS
# Each interface has arcs that the model must give.
set required {
  pk_ready setup_rising pk_ready hold_rising pk_valid rising_edge {pk_data[63]} rising_edge
  apb_psel setup_rising {apb_pwdata[0]} hold_rising {apb_prdata[31]} rising_edge apb_pready rising_edge
  {rx_data0[0]} setup_rising {rx_data0[0]} setup_falling {rx_data2[3]} hold_falling rx_frame3 hold_rising
}
foreach {port type} $required {
  set found 0
  if {[dict exists $model $port]} {
    foreach entry [dict get $model $port] {
      if {[lindex $entry 0] eq $type} {
        set found 1
      }
    }
  }
  if {!$found} {
    lappend missing "$port: no $type arc in the model"
  }
}

foreach text $missing {
  verdict 0 $text
}
dict for {type count} $skipped {
  puts "NOTE $::env(BDD_CORNER) $count $type not compared"
}
# The model gives one delay an output arc, the latest. Hold at the chip
# needs the earliest, which is noted.
puts [format "NOTE %s outputs: earliest arrival up to %.2f ps before the model's delay (%s)" \
  $::env(BDD_CORNER) $earliest $earliest_arc]
verdict [expr {$compared > 0}] "$compared arcs compared"
if {$compared > 0} {
  foreach kind {input output} {
    verdict [expr {abs([dict get $worst $kind]) <= $tolerance}] [format "worst %s arc %s: model less design %.2f ps, limit %s" \
      $kind [dict get $worst_arc $kind] [dict get $worst $kind] $tolerance]
  }
}
puts "DONE $::env(BDD_CORNER)"
exit [expr {$failures > 0}]
