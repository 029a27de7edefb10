# CAPTURE BRANCH
# The lanes reach their capture flops about 25 ps after the pins, so once
# the tree is built the capture flops are moved to a short branch of their
# own, fed from the rx_clk pin's own net. Built before the tree, the branch was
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

# Two small buffers ahead of the branch buffer hold the capture flops about
# 100 ps after the pin at SS. Fed straight from the pin they clocked at
# 50 ps, 155 ps ahead of the other rx_clk flops, where sign-off allows port
# registers 125 ps (5% of the period) from the mean; the lanes allow the
# clock up to 100 ps after their 25 ps of data.
set masters {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set names {rx_clk_capture_delay0 rx_clk_capture_delay1 rx_clk_capture_buffer}
set buffers {}
set net $root
foreach master $masters name $names {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block [string map {_buffer "" _delay _stage} $name]]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  lappend buffers $buffer
  set net $branch
}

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
foreach buffer $buffers {
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
utl::info FLW 942 "Capture branch: [llength $captures] flops on [$branch getName] behind [llength $buffers] buffers"
