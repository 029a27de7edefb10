# SCAN PORT BUFFERS
# The flow buffers the ports at placement, before the chains are stitched,
# so the scan ports meet their first and last flops directly. Each gets a
# buffer beside its pin here, as every other port has.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set others {}
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set buffered 1
    }
    lappend others $iterm
  }
  if {$buffered || ![llength $others]} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
  set inner [odb::dbNet_create $block ${name}_port]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
utl::info FLW 943 "Scan port buffers: $added"
