# The clock port behind a clock pin's net, through clock gates, buffers and
# inverters, or "" when the net has no such source.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc falling_edge {inst} {
  return [string match {SDFL*} [[$inst getMaster] getName]]
}

# The first stage of a synchronizer, whose only load is its second stage.
proc synchronizer_first {inst} {
  return [string match {*stage1_q*} [$inst getName]]
}
