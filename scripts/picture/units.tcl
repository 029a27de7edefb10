read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(PICTURE_DB)"
}
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# UNITS
# Units of the channel, listed in the order of the data flow, which is also
# the legend's.
# A cell takes the first unit whose pattern fits its name, so the port
# registers must stay ahead of the rest of the control.
set units {
  {link         "link capture, bin, FIFO" #e6194b {^u_link/(?!u_tile_writer/)}}
  {tile_writer  "tile writer"             #f58231 {^u_link/u_tile_writer/}}
  {butterfly_0  "butterfly 0"             #4363d8 {^g_butterfly\\?\[0\\?\]\.u_butterfly/}}
  {butterfly_1  "butterfly 1"             #42d4f4 {^g_butterfly\\?\[1\\?\]\.u_butterfly/}}
  {agu          "AGU"                     #3cb44b {^u_agu/}}
  {hybrid       "hybrid"                  #911eb4 {^u_hybrid/}}
  {nms          "NMS"                     #ffe119 {^u_nms/}}
  {refine       "refinement"              #f032e6 {^u_refine/}}
  {port         "port registers"          #800000 {^u_ctrl/(read_|port_|data_|skid_|issued_)}}
  {control      "channel control"         #469990 {^u_ctrl/}}
  {clock        "clock tree"              #000075 {^(clkbuf|clkload|delaybuf|read_clock|rx_clk_capture)}}
  {hold         "hold buffers"            #a9a9a9 {^hold[0-9]+$}}
  {other        "port and repair buffers" #9a6324 {.}}
}

# Taps, fill and decaps carry no function and are left out.
foreach unit $units {
  set key [lindex $unit 0]
  set cells($key) 0
  set area($key) 0.0
  set boxes($key) {}
}
set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  foreach unit $units {
    lassign $unit key label color pattern
    if {[regexp $pattern $name]} {
      break
    }
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  incr cells($key)
  set area($key) [expr {$area($key) + $size}]
  incr total_cells
  set total_area [expr {$total_area + $size}]
  set box [$inst getBBox]
  lappend boxes($key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$total_cells == 0} {
  error "no standard cells in $::env(PICTURE_DB)"
}

# DRAWING
# One MVG file for ImageMagick, with the die's lower left corner at the
# picture's lower left.
set width $::env(PICTURE_WIDTH)
set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
set height [expr {int(ceil(([$die yMax] - [$die yMin]) * $scale))}]
set x0 [$die xMin]
set y0 [$die yMin]
proc pixel_box {box} {
  lassign $box left bottom right top
  set x1 [expr {($left - $::x0) * $::scale}]
  set x2 [expr {max(($right - $::x0) * $::scale, $x1 + 1)}]
  set y1 [expr {$::height - ($top - $::y0) * $::scale}]
  set y2 [expr {max($::height - ($bottom - $::y0) * $::scale, $y1 + 1)}]
  return [format "%.1f,%.1f %.1f,%.1f" $x1 $y1 $x2 $y2]
}

set draw [open $::env(PICTURE_MVG) w]
puts $draw "viewbox 0 0 $width $height"
puts $draw "stroke none"
puts $draw "fill #ffffff"
puts $draw "rectangle 0,0 $width,$height"
foreach unit $units {
  lassign $unit key label color
  puts $draw "fill $color"
  foreach box $boxes($key) {
    puts $draw "rectangle [pixel_box $box]"
  }
}

# Signal pins are drawn at least 1 um deep, or they would not show at this
# scale. The supply pins cover the straps and are left out.
puts $draw "fill #000000"
set depth [expr {$micron * 1}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set left [expr {min([$box xMin], [$box xMax] - $micron / 4)}]
    set bottom [expr {max([$box yMin] - $depth, [$die yMin])}]
    set top [expr {min([$box yMax] + $depth, [$die yMax])}]
    set right [expr {max([$box xMax], [$box xMin] + $micron / 4)}]
    puts $draw "rectangle [pixel_box [list $left $bottom $right $top]]"
  }
}
puts $draw "fill none"
puts $draw "stroke #000000"
puts $draw "stroke-width 2"
puts $draw "rectangle 1,1 [expr {$width - 1}],[expr {$height - 1}]"
close $draw

# TABLE AND LEGEND
set legend [open $::env(PICTURE_LEGEND) w]
puts [format "%-26s %7s %10s %6s" unit cells "area um2" share]
foreach unit $units {
  lassign $unit key label color
  set share [expr {100.0 * $area($key) / $total_area}]
  puts [format "%-26s %7d %10.1f %5.1f%%" $label $cells($key) $area($key) $share]
  puts $legend "$color|$label  [format %.1f $share]%"
}
puts $legend "#000000|signal pins"
puts [format "%-26s %7d %10.1f %5.1f%%" total $total_cells $total_area 100.0]
close $legend
puts "DONE [$block getName]"
