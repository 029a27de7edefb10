source $::env(BDD_FLOW)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS WITHOUT A SCAN TWIN
set misses {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_flop $master] && ![string match SDF* $master] && [scan_twin $master] eq ""} {
    lappend misses "[$inst getName] ($master)"
  }
}
if {[llength $misses]} {
  utl::error FLW 901 "No scan twin for [llength $misses] flops: [lrange $misses 0 9]"
}

# SWAP
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable

  # Each flop shifts into itself until the chains are stitched after
  # global placement, which keeps the placer free of scan wiring.
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_qn]
  }
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
  incr swapped
}

utl::info FLW 902 "Scan swap: $swapped flops"

source $::env(BDD_FLOW)/reload_sdc.tcl
