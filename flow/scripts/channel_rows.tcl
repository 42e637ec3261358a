# Rows are made at the pin end of every SRAM channel for the SRAM clock
# buffers, because the tapcell stage leaves the 2.5 um channels without rows
# and a buffer at a channel's mouth drove its two clock pins over 34 um of wire
# (138 to 229 ps of slew at SS in run release-10).
proc hb_channel_rows { } {
  # Hook scripts run inside a procedure, so what the procedures share is global.
  set ::hb_channel_centres {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { round($::env(HB_CHANNEL_ROW_MARGIN_UM) * $dbu) }]
  set count $::env(HB_CHANNEL_ROWS)
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
      lappend macros $inst
    }
  }
  if { [llength $macros] != 24 } {
    utl::error FLW 990 "Channel rows: found [llength $macros] fakeregfile_128x64 macros, expected 24."
  }
  # rows by their lower edge, to copy site and orientation from
  set by_y [dict create]
  foreach row [$block getRows] {
    dict set by_y [[$row getBBox] yMin] $row
  }
  # endcap taps by row orientation and end, to copy master and orientation from
  set endcaps [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^PHY_EDGE_ROW_[0-9]+_[0-9]+_(Left|Right)_} [$inst getName] -> side] } {
      set row [dict get $by_y [[$inst getBBox] yMin]]
      dict set endcaps "[$row getOrient] $side" [list [$inst getMaster] [$inst getOrient]]
    }
  }
  set made 0
  foreach macro $macros {
    set box [$macro getBBox]
    set west ""
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$other_box xMax] < [$box xMin] && [$box xMin] - [$other_box xMax] < 4 * $dbu &&
           [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
        set west $other_box
      }
    }
    if { $west eq "" } {
      continue
    }
    set pin [[$macro findITerm rclk] getBBox]
    set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    # site grid of the rows
    set template [lindex [$block getRows] 0]
    set site [$template getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set origin_x [lindex [$template getOrigin] 0]
    set x0 [expr { $origin_x + int(ceil(double([$west xMax] + $margin - $origin_x) / $site_width)) * $site_width }]
    set x1 [expr { $origin_x + int(floor(double([$box xMin] - $margin - $origin_x) / $site_width)) * $site_width }]
    set sites [expr { ($x1 - $x0) / $site_width }]
    # rows centred on the pins, inside the macro's height
    set first [expr { int(floor(double($pin_y) / $row_height)) - $count / 2 }]
    set first [expr { max($first, int(ceil(double([$box yMin]) / $row_height))) }]
    set first [expr { min($first, int(floor(double([$box yMax]) / $row_height)) - $count) }]
    for { set index 0 } { $index < $count } { incr index } {
      set y [expr { ($first + $index) * $row_height }]
      if { ![dict exists $by_y $y] } {
        utl::error FLW 991 "Channel rows: no row at y [expr { double($y) / $dbu }] um to copy the orientation from."
      }
      set orient [[dict get $by_y $y] getOrient]
      set name "HB_CHANNEL_ROW_[$macro getId]_$index"
      odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width
      foreach side {Left Right} {
        if { ![dict exists $endcaps "$orient $side"] } {
          utl::error FLW 992 "Channel rows: no $side endcap in a row of orientation $orient to copy."
        }
        lassign [dict get $endcaps "$orient $side"] master tap_orient
        set tap [odb::dbInst_create $block $master "PHY_EDGE_${name}_$side"]
        $tap setOrient $tap_orient
        set tap_x [expr { $side eq "Left" ? $x0 : $x1 - [$master getWidth] }]
        $tap setLocation $tap_x $y
        $tap setPlacementStatus LOCKED
      }
    }
    odb::dbBlockage_create $block $x0 [expr { $first * $row_height }] $x1 [expr { ($first + $count) * $row_height }]
    lappend ::hb_channel_centres [expr { ([$west xMax] + [$box xMin]) / 2 }]
    incr made
  }
  utl::info FLW 993 "Channel rows: $count rows of [expr { $made ? $sites : 0 }] sites in each of $made SRAM channels."
  return $made
}

# Removes the placement blockages that cover the given row boxes, and returns
# how many went.
proc hb_lift_channel_blockages { boxes } {
  set lifted 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    foreach row_box $boxes {
      if { [$box xMin] == [$row_box xMin] && [$box xMax] == [$row_box xMax] &&
           [$box yMin] <= [$row_box yMin] && [$row_box yMax] <= [$box yMax] } {
        odb::dbBlockage_destroy $blockage
        incr lifted
        break
      }
    }
  }
  return $lifted
}

# The rows leave again once the grid has given them rails, with their taps and
# blockages, so that the placers never see them: with the rows in place, global
# placement drew about 36 cells into each channel's far end, beyond the
# detailed placer's reach (DPL-0036). cts_finish.tcl makes them again, on the
# rails that stay.
proc hb_remove_channel_rows { } {
  set block [ord::get_db_block]
  set boxes {}
  set rows 0
  foreach row [$block getRows] {
    if { [string match HB_CHANNEL_ROW_* [$row getName]] } {
      lappend boxes [$row getBBox]
      odb::dbRow_destroy $row
      incr rows
    }
  }
  set taps 0
  foreach inst [$block getInsts] {
    if { [string match PHY_EDGE_HB_CHANNEL_ROW_* [$inst getName]] } {
      odb::dbInst_destroy $inst
      incr taps
    }
  }
  set blockages [hb_lift_channel_blockages $boxes]
  utl::info FLW 996 "Channel rows: removed $rows rows, $taps taps and $blockages blockages until the tree is built."
}
