proc center { object } {
  set box [$object getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a clock net that a clock gate drives, directly or through the tree below it
proc gated { net } {
  for { set hops 0 } { $hops < 32 } { incr hops } {
    if { [llength [$net getBTerms]] } {
      return 0
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

# whether a clock net is fed, through buffers, from the port named
proc reaches { net port } {
  for { set hops 0 } { $hops < 32 } { incr hops } {
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] eq $port }]
    }
    set driver [net_driver $net]
    if { $driver == "NULL" || [$driver findITerm A] == "NULL" } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
