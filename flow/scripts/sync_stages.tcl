# synchronizer flops
# The second stage is also found from each stage1_q flop, directly or through
# one inverter or buffer, because synthesis names it after the net it drives.
proc synchronizer_stages { block } {
  set stages {}
  foreach inst [$block getInsts] {
    if { [regexp {(^|[./])stage[12]_q} [$inst getName]] && [string match DFF* [[$inst getMaster] getName]] } {
      dict set stages $inst 1
    }
  }
  foreach first [dict keys $stages] {
    if { ![regexp {(^|[./])stage1_q} [$first getName]] } {
      continue
    }
    set nets [list [[$first findITerm QN] getNet]]
    set hops 0
    while { $nets != {} && $hops < 2 } {
      set next {}
      foreach net $nets {
        if { $net == "NULL" } {
          continue
        }
        foreach iterm [$net getITerms] {
          set sink [$iterm getInst]
          set master [[$sink getMaster] getName]
          if { [string match DFF* $master] && [[$iterm getMTerm] getName] == "D" } {
            dict set stages $sink 1
          } elseif { [regexp {^(INV|BUF)} $master] && [[$iterm getMTerm] getIoType] == "INPUT" } {
            lappend next [[$sink findITerm Y] getNet]
          }
        }
      }
      set nets $next
      incr hops
    }
  }
  return [dict keys $stages]
}
