# V7 enclosure by M7 at the ends of the M7 straps.
#
# The M7 straps are one track wide, as wide as a V7 cut, so each cut needs 11 nm of
# M7 beyond it at both ends along the strap (ASAP7 design rule manual, V7.M7.EN.1:
# at least two opposite sides). pdngen fills every M7 x M8 crossing with a column of
# cuts that reaches 4 nm from the M8 strap's edges and ends each M7 strap at the edge
# of its last M8 strap, or short of its first one, so the outermost cut of the
# columns at the ends of every strap had 0 to 4 nm. Each strap is lengthened here,
# with a piece as wide as itself, to 11 nm past its outermost cut; nothing else moves.
#
# hb_v7_enclosure returns the number of pieces added. The check after it fails the
# stage on any V7 cut of the supply nets that still lacks the enclosure.

proc hb_v7_cuts { swire } {
  set cuts {}
  foreach box [$swire getWires] {
    if { ![$box isVia] } {
      continue
    }
    set via [$box getBlockVia]
    if { $via == "NULL" } {
      set via [$box getTechVia]
    }
    lassign [$box getViaXY] vx vy
    foreach cut [$via getBoxes] {
      set layer [$cut getTechLayer]
      if { $layer != "NULL" && [$layer getName] == "V7" } {
        lappend cuts [list [expr { $vx + [$cut xMin] }] [expr { $vy + [$cut yMin] }] \
          [expr { $vx + [$cut xMax] }] [expr { $vy + [$cut yMax] }]]
      }
    }
  }
  return $cuts
}

proc hb_v7_straps { swire m7 } {
  set straps {}
  foreach box [$swire getWires] {
    if { ![$box isVia] && [$box getTechLayer] == $m7 } {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $straps
}

# the M7 of the net's straps over the cut's width, as merged spans along y
proc hb_v7_spans { straps x0 x1 } {
  set spans {}
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if { $sx0 <= $x0 && $sx1 >= $x1 } {
      lappend spans [list $sy0 $sy1]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if { [llength $merged] > 0 && [lindex $merged end 1] >= [lindex $span 0] } {
      lset merged end 1 [expr { max([lindex $merged end 1], [lindex $span 1]) }]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

proc hb_v7_covered { spans y0 y1 } {
  foreach span $spans {
    if { [lindex $span 0] <= $y0 && [lindex $span 1] >= $y1 } {
      return 1
    }
  }
  return 0
}

proc hb_v7_enclosure { { enclosure_um 0.011 } } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set enclosure [expr { round($enclosure_um * [$block getDbUnitsPerMicron]) }]
  set added 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set straps [hb_v7_straps $swire $m7]
      foreach cut [hb_v7_cuts $swire] {
        lassign $cut x0 y0 x1 y1
        set spans [hb_v7_spans $straps $x0 $x1]
        if { [hb_v7_covered $spans [expr { $y0 - $enclosure }] [expr { $y1 + $enclosure }]] } {
          continue
        }
        # as wide as the strap that holds the cut
        set holder {}
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if { $sx0 <= $x0 && $sx1 >= $x1 && $sy0 <= $y1 && $sy1 >= $y0 } {
            set holder $strap
            break
          }
        }
        if { $holder == {} } {
          utl::error FLW 1030 "V7 cut at ([expr { $x0 / 1000.0 }], [expr { $y0 / 1000.0 }]) of $net_name lies on no M7 strap."
        }
        lassign $holder sx0 sy0 sx1 sy1
        odb::dbSBox_create $swire $m7 $sx0 [expr { $y0 - $enclosure }] $sx1 [expr { $y1 + $enclosure }] STRIPE
        lappend straps [list $sx0 [expr { $y0 - $enclosure }] $sx1 [expr { $y1 + $enclosure }]]
        incr added
      }
    }
  }
  return $added
}

proc hb_v7_enclosure_check { { enclosure_um 0.011 } } {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set enclosure [expr { round($enclosure_um * [$block getDbUnitsPerMicron]) }]
  set cuts 0
  set short 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set net_cuts {}
    foreach swire [$net getSWires] {
      set straps [concat $straps [hb_v7_straps $swire $m7]]
      set net_cuts [concat $net_cuts [hb_v7_cuts $swire]]
    }
    foreach cut $net_cuts {
      lassign $cut x0 y0 x1 y1
      incr cuts
      if { ![hb_v7_covered [hb_v7_spans $straps $x0 $x1] [expr { $y0 - $enclosure }] [expr { $y1 + $enclosure }]] } {
        incr short
      }
    }
  }
  if { $cuts == 0 } {
    utl::error FLW 1031 "V7 enclosure check: the supply nets have no V7 cut."
  }
  if { $short > 0 } {
    utl::error FLW 1032 "V7 enclosure check: $short of $cuts V7 cuts lack $enclosure_um um of M7 along the strap."
  }
  utl::info FLW 1033 "V7 enclosure check: all $cuts V7 cuts have $enclosure_um um of M7 along the strap."
}
