read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# MARKED CELLS
set stream [open $::env(PICTURE_CELLS)]
set marked {}
foreach name [split [string trim [read $stream]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(PICTURE_DB)"
  }
  lappend marked $inst
}
close $stream

# WINDOW
# The whole die, or a window of PICTURE_MARGIN um around the marked cells.
if {[info exists ::env(PICTURE_MARGIN)]} {
  set margin [expr {$::env(PICTURE_MARGIN) * $micron}]
  set boxes [lmap inst $marked {$inst getBBox}]
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
} else {
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
}
set width $::env(PICTURE_WIDTH)
set scale [expr {double($width) / ($x1 - $x0)}]
set height [expr {int(ceil(($y1 - $y0) * $scale))}]

proc pixel_box {box} {
  lassign $box left bottom right top
  set xa [expr {($left - $::x0) * $::scale}]
  set xb [expr {max(($right - $::x0) * $::scale, $xa + 1)}]
  set ya [expr {$::height - ($top - $::y0) * $::scale}]
  set yb [expr {max($::height - ($bottom - $::y0) * $::scale, $ya + 1)}]
  return [format "%.1f,%.1f %.1f,%.1f" $xa $ya $xb $yb]
}

proc inside {box} {
  expr {[$box xMax] > $::x0 && [$box xMin] < $::x1 && [$box yMax] > $::y0 && [$box yMin] < $::y1}
}

# DRAWING
# Macros dark, standard cells light, fill left out, marked cells red. On
# the whole die each marked cell gets a ring, since it is under a pixel.
set draw [open $::env(PICTURE_MVG) w]
puts $draw "viewbox 0 0 $width $height"
puts $draw "stroke none"
puts $draw "fill #ffffff"
puts $draw "rectangle 0,0 $width,$height"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [lsearch -exact $marked $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  if {![inside $box]} {
    continue
  }
  puts $draw "fill [expr {[$master isBlock] ? "#707070" : "#c8d4e8"}]"
  puts $draw "rectangle [pixel_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}
puts $draw "fill #e00000"
foreach inst $marked {
  set box [$inst getBBox]
  puts $draw "rectangle [pixel_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}
if {![info exists ::env(PICTURE_MARGIN)]} {
  puts $draw "fill none"
  puts $draw "stroke #e00000"
  puts $draw "stroke-width 3"
  foreach inst $marked {
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) * $scale}]
    set y [expr {$height - (([$box yMin] + [$box yMax]) / 2 - $y0) * $scale}]
    puts $draw [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 12}] $y]
  }
}
# PICTURE_BOXES names a file of places, one "x1 y1 x2 y2" in um a line
# (routing faults, say), each drawn as a blue ring.
if {[info exists ::env(PICTURE_BOXES)]} {
  set stream [open $::env(PICTURE_BOXES)]
  puts $draw "fill none"
  puts $draw "stroke #0050ff"
  puts $draw "stroke-width 2"
  foreach line [split [string trim [read $stream]] \n] {
    lassign [lmap value $line {expr {$value * $micron}}] left bottom right top
    set x [expr {(($left + $right) / 2 - $x0) * $scale}]
    set y [expr {$height - (($bottom + $top) / 2 - $y0) * $scale}]
    puts $draw [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 8}] $y]
  }
  close $stream
}
puts $draw "fill none"
puts $draw "stroke #000000"
puts $draw "stroke-width 2"
puts $draw "rectangle 1,1 [expr {$width - 1}],[expr {$height - 1}]"
close $draw
puts "DONE [llength $marked] cells marked"
