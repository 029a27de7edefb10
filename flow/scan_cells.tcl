# The kit's scan flops have only QN, like the plain DFFHQN and DFFLQN that
# synthesis maps to, so the swap keeps the functional polarity. A flop
# mapped to a low-Vt flavour goes back to LVT, since flops stay LVT or RVT.
proc scan_twin {master} {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
    return ""
  }
  if {$flavour eq "SL"} {
    set flavour L
  }
  return SDF${edge}x${drive}_ASAP7_75t_$flavour
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} $master]
}
