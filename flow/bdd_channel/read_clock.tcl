# READ-DATA BRANCH
# The 128 read-data port registers (u_ctrl/data_q) sit along the north edge
# beside the mem_rd_data pins. The tree builder clocks them from leaves at
# the end of long level-4 wires, whose delay is mostly wire: they came out
# about 20 ps early at SS and 25 ps late at FF against the registers' mean
# (run channel-13). The port's hold budget of 0 at FF then cost about three
# hold buffers a bit, about 90 ps at SS on the bank read at the top.
#
# Once the tree is built, these registers move to a branch of their own:
# a chain of buffers from the core_clk pin, which sits on the same edge,
# and four leaf drivers of 32 registers each. The chain is mostly cell
# delay, so it follows the rest of the tree from corner to corner. Its
# length is chosen by timing: the registers are clocked just ahead of the
# mean arrival, by at least BDD_READ_CLOCK_LEAD ps at every corner, so that
# the port's hold budget needs no hold buffers at either corner and the
# bank read keeps the rest of the cycle. Clocked 10 ps after the mean at SS
# (and 12 ps before it at FF), the branch still needed two hold buffers a
# bit for the SS hold check, whose 5% derates weigh more there.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set lead [expr {[info exists ::env(BDD_READ_CLOCK_LEAD)] ? $::env(BDD_READ_CLOCK_LEAD) : 5.0}]

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ctrl/data_q\\?\[\d+\\?\]} [$inst getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 128} {
  utl::error FLW 951 "Found [llength $registers] read-data port registers, 128 expected"
}

# A register behind a clock gate would lose its gate on the new branch.
foreach inst $registers {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      utl::error FLW 957 "Read-data port register [$inst getName] is clocked through the gate [$driver getName]"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
}

set root [[$block findBTerm core_clk] getNet]
set root_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set site [expr {round(0.054 * $micron)}]
proc on_site {value site} {
  return [expr {round(double($value) / $site) * $site}]
}

# Four leaf groups by position along the edge.
set sorted [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $registers]
set groups {}
for {set g 0} {$g < 4} {incr g} {
  lappend groups [lrange $sorted [expr {$g * 32}] [expr {$g * 32 + 31}]]
}

set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set branch [odb::dbNet_create $block read_clock_branch]
$branch setSigType CLOCK

# The leaf drivers, each at its group's centre, and their nets.
set g 0
foreach group $groups {
  set xs {}
  set ys {}
  set leaf_net [odb::dbNet_create $block read_clock_leaf$g]
  $leaf_net setSigType CLOCK
  foreach inst $group {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $leaf_net
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set driver [odb::dbInst_create $block $leaf_master read_clock_leaf_buffer$g]
  [$driver findITerm A] connect $branch
  [$driver findITerm Y] connect $leaf_net
  set x [on_site [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $site]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr g
}

# The chain runs from the pin towards the groups, one stage at a time.
set chain_x [on_site [expr {([$root_box xMin] + [$root_box xMax]) / 2}] $site]
set chain_y [expr {[$root_box yMin] - round(4.0 * $micron)}]
set stages {}

proc add_stage {} {
  upvar block block delay_master delay_master root root branch branch stages stages
  upvar chain_x chain_x chain_y chain_y micron micron
  set index [llength $stages]
  set buffer [odb::dbInst_create $block $delay_master read_clock_delay$index]
  set net [odb::dbNet_create $block read_clock_stage$index]
  $net setSigType CLOCK
  # The new stage goes first: the pin drives it, and it drives the old chain.
  if {$index == 0} {
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $branch
  } else {
    set first [lindex $stages end]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation [expr {$chain_x - $index * round(1.08 * $micron)}] $chain_y
  $buffer setPlacementStatus PLACED
  lappend stages $buffer
}

proc remove_stage {} {
  upvar block block root root stages stages
  set first [lindex $stages end]
  set next_net [[$first findITerm Y] getNet]
  set loads {}
  foreach iterm [$next_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $next_net
  set stages [lrange $stages 0 end-1]
}

# Arrival at the read-data registers against the mean, in ps, by corner.
proc read_offsets {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] name pins means
  set sums {}
  set count 0
  dict for {pin corners} $pins {
    if {![regexp {^u_ctrl/data_q\[} [sta::get_full_name $pin]]} continue
    incr count
    dict for {corner time} $corners {
      if {![dict exists $sums $corner]} { dict set sums $corner 0.0 }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  if {$count != 128} {
    utl::error FLW 952 "Timed $count read-data port registers, 128 expected"
  }
  set offsets {}
  dict for {corner sum} $sums {
    dict set offsets $corner [expr {($sum / $count - [dict get $means $corner]) * 1e12}]
  }
  return $offsets
}

# Clock buffers that served only read-data registers go, whatever the tree
# builder named them, and then any buffer that drove only those.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

source /opt/signoff/sdc.tcl
proc latest {offsets} {
  return [tcl::mathfunc::max {*}[dict values $offsets]]
}

set_propagated_clock [all_clocks]
add_stage
set offsets [read_offsets]
if {[dict size $offsets] < 2} {
  utl::error FLW 953 "The read-data branch is judged at two corners; this session has [dict keys $offsets]"
}
while {[latest $offsets] <= -$lead && [llength $stages] < 20} {
  add_stage
  set offsets [read_offsets]
  utl::info FLW 954 "Read-data branch, [llength $stages] stages: [dict map {c t} $offsets {format %.1f $t}] ps from the mean"
}
if {[latest $offsets] > -$lead && [llength $stages] > 1} {
  remove_stage
  set offsets [read_offsets]
}
if {[latest $offsets] > -$lead || [latest $offsets] < -$lead - 40.0} {
  utl::error FLW 955 "Read-data branch missed its arrival: [dict map {c t} $offsets {format %.1f $t}] ps from the mean"
}
global_connect
utl::info FLW 956 "Read-data branch: 128 registers behind four leaf drivers and [llength $stages] stages, [dict map {c t} $offsets {format %.1f $t}] ps from the mean"
