proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
}

# CHANNEL ROW
set row_top 0.0
set previous ""
foreach c {0 1 2 3} {
  set inst [$block findInst u_channel$c]
  if {$inst eq "NULL"} {
    fail "no channel u_channel$c"
    continue
  }
  lassign [box_um $inst] x0 y0 x1 y1
  set row_top [expr {max($row_top, $y1)}]
  if {[$inst getOrient] ne "R0"} {
    fail "u_channel$c is [$inst getOrient], expected R0"
  }
  if {$previous ne ""} {
    set gap [expr {$x0 - $previous}]
    if {$gap > 12.0 || $gap < 0} {
      fail [format "plain channel of %.2f um west of u_channel%d, at most 12" $gap $c]
    } else {
      pass [format "plain channel of %.2f um west of u_channel%d" $gap $c]
    }
  }
  set previous $x1
}

# SRAM ROW
# Bank b above channel b, each pair facing its 16 um pin gap, F0 and F2
# mirrored.
set sram_bottom 1e9
foreach b {0 1 2 3} {
  lassign [box_um [$block findInst u_channel$b]] left - right
  foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    set first [$block findInst u_bank$b/u_sram$west/u_ram]
    set second [$block findInst u_bank$b/u_sram$east/u_ram]
    if {$first eq "NULL" || $second eq "NULL"} {
      fail "bank $b pair $pair is missing"
      continue
    }
    lassign [box_um $first] a0 ay0 a1
    lassign [box_um $second] b0 by0 b1
    set sram_bottom [expr {min($sram_bottom, $ay0, $by0)}]
    set gap [expr {$b0 - $a1}]
    set label "bank $b SRAMs $west and $east"
    if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0"} {
      fail "$label are [$first getOrient] and [$second getOrient], expected MY and R0"
    } elseif {abs($gap - 16.0) > 0.1} {
      fail [format "%s face a gap of %.2f um, expected 16" $label $gap]
    } elseif {$a0 < $left - 0.01 || $b1 > $right + 0.01} {
      fail "$label do not stand above u_channel$b"
    } else {
      pass [format "%s: MY and R0, pins facing a %.2f um gap above u_channel%d" $label $gap $b]
    }
  }
}

# KEEP-OUTS
# Every macro lies inside a hard placement blockage that is larger than it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] < [$box xMin] && [$area yMin] < [$box yMin] &&
        [$area xMax] > [$box xMax] && [$area yMax] > [$box yMax]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    fail "macro [$inst getName] has no keep-out"
  }
}

# BAND AGAINST ITS CUT COUNT
# Nets whose placed pins span the centre cut within the band, less the read
# trunks that the banks' set selects drive over the SRAM row.
set cut_x [expr {round([$die xMax] / 2.0)}]
set band_low [expr {round($row_top * $micron)}]
set band_high [expr {round($sram_bottom * $micron)}]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  set trunk 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isOutputSignal] && [string match u_bank* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set trunk 1
    }
  }
  if {$trunk || [llength $xs] < 2} {
    continue
  }
  if {[tcl::mathfunc::min {*}$xs] < $cut_x && [tcl::mathfunc::max {*}$xs] > $cut_x &&
      [tcl::mathfunc::max {*}$ys] > $band_low && [tcl::mathfunc::min {*}$ys] < $band_high} {
    incr crossing
  }
}
set band [expr {$sram_bottom - $row_top}]
set capacity [expr {0.6 * 0.75 * $band * (1 / 0.048 + 1 / 0.064)}]
set line [format "band of %.1f um: %d nets across the centre cut, %.0f allowed (60%% of M4 and M6 after the 0.25 adjustment)" \
  $band $crossing $capacity]
if {$crossing <= $capacity} {
  pass $line
} else {
  fail $line
}
