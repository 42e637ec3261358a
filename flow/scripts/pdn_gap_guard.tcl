# Keeps signal wires 25 nm from the short edges of the supply grid's via pads.
#
# The ASAP7 design rule manual (Table 3.12.1, M1-M3 design rules) asks 25 nm
# between an edge of at most 36 nm and a longer one (S.2, tip to side), where the
# technology LEF gives the router 18 nm for every edge over 25 nm long. The M2-M5
# stacks of the supply grid leave M3 pads 90 x 34 nm across the M3 tracks, whose
# 34 nm ends are such edges, so the router ran M3 wires 18 to 24 nm beside them.
# Each pad of the supply nets' vias on the guarded layers gets a routing
# obstruction that reaches 7 nm past every edge of at most 36 nm: with the router's
# 18 nm from the obstruction, a wire stays 25 nm from the pad.

proc hb_pdn_gap_guard { layers { short_um 0.036 } { reach_um 0.007 } } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set short [expr { round($short_um * $dbu) }]
  set reach [expr { round($reach_um * $dbu) }]
  set guards 0
  set seen [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set via [$box getBlockVia]
        if { $via == "NULL" } {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] vx vy
        foreach pad [$via getBoxes] {
          set layer [$pad getTechLayer]
          if { $layer == "NULL" || [lsearch -exact $layers [$layer getName]] < 0 } {
            continue
          }
          set x0 [expr { $vx + [$pad xMin] }]
          set y0 [expr { $vy + [$pad yMin] }]
          set x1 [expr { $vx + [$pad xMax] }]
          set y1 [expr { $vy + [$pad yMax] }]
          # the left and right edges are as long as the pad is tall, and so on
          set grow_x [expr { $y1 - $y0 <= $short ? $reach : 0 }]
          set grow_y [expr { $x1 - $x0 <= $short ? $reach : 0 }]
          if { $grow_x == 0 && $grow_y == 0 } {
            continue
          }
          set key [list [$layer getName] $x0 $y0 $x1 $y1]
          if { [dict exists $seen $key] } {
            continue
          }
          dict set seen $key 1
          odb::dbObstruction_create $block $layer [expr { $x0 - $grow_x }] [expr { $y0 - $grow_y }] \
            [expr { $x1 + $grow_x }] [expr { $y1 + $grow_y }]
          incr guards
        }
      }
    }
  }
  return $guards
}
