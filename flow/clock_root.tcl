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

# The flop that a synchronizer's first stage feeds, found through the
# inverters and buffers on its output. The second stage's name follows the
# front end (stage2_q or the module's output), so it is found by wiring.
proc synchronizer_second {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  set nets [list [$output getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          return $load
        }
      } elseif {[string match {INV*} $master] || [string match {BUF*} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return NULL
}
