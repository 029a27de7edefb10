# CAPTURE BRANCH
# The lanes reach their capture flops about 25 ps after the pins, so once
# the tree is built the capture flops are moved to one buffer beside them,
# fed from the rx_clk pin's own net. Built before the tree, the branch was
# balanced against the other rx_clk flops like any sink.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set root [[$block findBTerm rx_clk] getNet]

set captures {}
foreach inst [$block getInsts] {
  if {[regexp {u_rx_capture/(rise|fall)_} [$inst getName]]} {
    lappend captures $inst
  }
}
if {[llength $captures] != 10} {
  utl::error FLW 941 "Found [llength $captures] capture flops, 10 expected"
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] rx_clk_capture_buffer]
set branch [odb::dbNet_create $block rx_clk_capture]
$branch setSigType CLOCK
[$buffer findITerm A] connect $root
[$buffer findITerm Y] connect $branch

set xs {}
set ys {}
foreach inst $captures {
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $branch
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [$box yMax]
}

# Placed just above the capture rows, then legalized with the repairs.
set x [expr {round(([tcl::mathop::+ {*}$xs] / [llength $xs]) / (0.054 * $micron)) * round(0.054 * $micron)}]
set y [expr {[tcl::mathfunc::max {*}$ys]}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
global_connect
utl::info FLW 942 "Capture branch: [llength $captures] flops on rx_clk_capture"
