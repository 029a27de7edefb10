source $::env(BDD_FLOW)/scan_stitch.tcl

# OUTPUT PORT BUFFERS
# Every output's port buffer is moved beside its pin before the placement
# repairs, which then buffer the wire from its register. Left where the
# placer put them, the peak port's buffers stood up to 120 um up the gap
# between channels 1 and 2, and the top's timing model, which leaves out
# the wire from an output buffer to its pin, read those outputs up to 55 ps
# early at SS (run top-13).
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set box [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 961 "Moved $moved output port buffers beside their pins"

# SPARE CELLS
source $::env(BDD_FLOW)/spares.tcl
