# clock port of a flop, traced back through buffers and clock gates
proc clock_source {net} {
  if {[info exists ::clock_source_of($net)]} {
    return $::clock_source_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set input [[$driver findITerm CLK] getNet]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set input [[$driver findITerm A] getNet]
      } else {
        break
      }
      if {$input ne "NULL"} {
        set source [clock_source $input]
      }
    }
  }
  set ::clock_source_of($net) $source
  return $source
}
