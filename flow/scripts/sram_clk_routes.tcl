# centre of the global-route cell that holds coordinate value, on a grid given
# as the cells' lower edges
proc hb_gcell_centre { grid value } {
  set index [lsearch -bisect -integer $grid $value]
  if { $index < 0 } {
    set index 0
  }
  set low [lindex $grid $index]
  if { $index + 1 < [llength $grid] } {
    set high [lindex $grid [expr { $index + 1 }]]
  } else {
    set high [expr { $low + $low - [lindex $grid [expr { $index - 1 }]] }]
  }
  expr { ($low + $high) / 2 }
}

# Route lengths come from grt::route_layer_lengths rather than the guides, so
# that pin-access boxes and via stacks do not count.
proc hb_sram_clk_routes { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set gcells [$block getGCellGrid]
  if { $gcells eq "NULL" } {
    utl::error FLW 985 "SRAM clock routes: the block has no global-route grid."
  }
  set grid_x [lsort -integer [$gcells getGridX]]
  set grid_y [lsort -integer [$gcells getGridY]]
  if { [llength $grid_x] < 3 || [llength $grid_y] < 3 } {
    utl::error FLW 985 "SRAM clock routes: the global-route grid has too few cells."
  }
  set gcell [expr { min([lindex $grid_x 2] - [lindex $grid_x 1], [lindex $grid_y 2] - [lindex $grid_y 1]) }]
  set rows {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![string match sram_clk_* $name] } { continue }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if { !$ok } {
        utl::error FLW 985 "SRAM clock routes: no place for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
      }
      lappend xs $x
      lappend ys $y
    }
    if { [llength $xs] < 2 } {
      utl::error FLW 985 "SRAM clock routes: $name has [llength $xs] pins."
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    # pins within one cell are taken one cell apart, the least step the
    # router can draw
    set grid_um [expr { max([hb_gcell_centre $grid_x [lindex $xs end]] - [hb_gcell_centre $grid_x [lindex $xs 0]] +
                            [hb_gcell_centre $grid_y [lindex $ys end]] - [hb_gcell_centre $grid_y [lindex $ys 0]],
                            $gcell) / double($dbu) }]
    set manhattan [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu) }]
    # one entry per layer of the technology, in its order: a routing layer's
    # length in database units, a cut layer's count of vias
    set lengths [grt::route_layer_lengths $net]
    set layers [$tech getLayers]
    if { [llength $lengths] > [llength $layers] } {
      utl::error FLW 985 "SRAM clock routes: [llength $lengths] route lengths for [llength $layers] layers."
    }
    set route 0.0
    set upper 0.0
    foreach length $lengths layer [lrange $layers 0 [expr { [llength $lengths] - 1 }]] {
      if { [$layer getType] ne "ROUTING" } {
        continue
      }
      set route [expr { $route + $length / double($dbu) }]
      if { [$layer getRoutingLevel] >= 5 } {
        set upper [expr { $upper + $length / double($dbu) }]
      }
    }
    if { $route <= 0.0 && $manhattan > 5.0 } {
      utl::error FLW 985 "SRAM clock routes: $name has no global route."
    }
    lappend rows [list $name [llength $xs] $manhattan $route $upper $grid_um]
  }
  if { [llength $rows] == 0 } {
    utl::error FLW 985 "SRAM clock routes: no net named sram_clk_*."
  }
  return $rows
}

# The check: every SRAM clock net's route within HB_SRAM_CLK_ROUTE_RATIO times
# its pins' distance on the router's grid, or the session stops (FLW-0987).
# Pins closer than HB_SRAM_CLK_ROUTE_FLOOR_UM are taken that far apart: there
# the route's shape is the router's way into and out of the pins' cells (nets
# of 1 um between a buffer in a channel row and its SRAM's pins took 2.4 to
# 3.5 um of route on cells of 0.54 um in run r12-b), while the check is meant
# for detours such as release 1.1's sram_clk_0, 106.6 um for 35.9 um.
proc hb_sram_clk_route_check { when } {
  set misses {}
  foreach row [hb_sram_clk_routes] {
    lassign $row name pins manhattan route upper grid
    set ratio [expr { $grid > 0.0 ? $route / $grid : ($route > 0.0 ? 1e9 : 1.0) }]
    set allowed [expr { $::env(HB_SRAM_CLK_ROUTE_RATIO) * max($grid, $::env(HB_SRAM_CLK_ROUTE_FLOOR_UM)) }]
    utl::info FLW 986 [format "SRAM clock route %s %-12s %6.1f um (at most %5.1f), pins %5.1f um apart (%5.1f um on the grid), ratio %.2f, %.1f um on M5 and above" \
      $when $name $route $allowed $manhattan $grid $ratio $upper]
    if { $route > $allowed } {
      lappend misses [format "%s (%.1f um, ratio %.2f)" $name $route $ratio]
    }
  }
  if { [llength $misses] } {
    utl::error FLW 987 "SRAM clock routes $when over $::env(HB_SRAM_CLK_ROUTE_RATIO) times their pins' distance: [join $misses {, }]."
  }
}
