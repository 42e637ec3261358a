# Returns the synchronizer flops of the block: the stage1_q flops and the flop
# that each one feeds, directly or through one inverter or buffer, since
# synthesis names the second stage after the net it drives.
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
