set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr { double([$die xMin]) / $dbu }]
set die_y0 [expr { double([$die yMin]) / $dbu }]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
set middle_y [expr { ($die_y0 + $die_y1) / 2 }]

proc port_bits { pattern } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> - index] } {
      if { $index == "" } {
        set index 0
      }
      lappend bits [list $index $name]
    }
  }
  if { $bits == {} } {
    utl::error FLW 910 "No port matches $pattern."
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Places a list of ports and gaps ("-") evenly from start to end along one
# edge, each on the nearest free track of the layer.
proc place_edge { names layer edge start end } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $edge == "west" || $edge == "east" } {
    set tracks [$grid getGridY]
    set size {0.24 0.024}
  } else {
    set tracks [$grid getGridX]
    set size {0.024 0.24}
  }
  set die [$block getDieArea]
  set fixed(west) [expr { double([$die xMin]) / $dbu }]
  set fixed(east) [expr { double([$die xMax]) / $dbu }]
  set fixed(south) [expr { double([$die yMin]) / $dbu }]
  set fixed(north) [expr { double([$die yMax]) / $dbu }]
  set count [llength $names]
  set step [expr { ($end - $start) / max(1, $count - 1) }]
  set used {}
  for { set slot 0 } { $slot < $count } { incr slot } {
    set name [lindex $names $slot]
    if { $name == "-" } {
      continue
    }
    set target [expr { round(($start + $slot * $step) * $dbu) }]
    set best ""
    foreach track $tracks {
      if { [lsearch -exact -integer $used $track] < 0 &&
           ($best == "" || abs($track - $target) < abs($best - $target)) } {
        set best $track
      }
    }
    lappend used $best
    set along [expr { double($best) / $dbu }]
    if { $edge == "west" || $edge == "east" } {
      set location [list $fixed($edge) $along]
    } else {
      set location [list $along $fixed($edge)]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

set gap {- - -}

# west edge, engine 0 in the north half and engine 1 mirrored in the south half
foreach engine {0 1} {
  set tx [concat [lreverse [port_bits tx${engine}_data]] [lreverse [port_bits tx${engine}_count]] \
    [lreverse [port_bits tx${engine}_channel]] [port_bits tx${engine}_valid] [port_bits tx_fclk${engine}]]
  set request [concat [port_bits req${engine}_inject] [lreverse [port_bits req${engine}_count]] \
    [lreverse [port_bits req${engine}_channel]] [port_bits req${engine}_valid]]
  set rx [concat [port_bits rx${engine}_valid] [port_bits rx${engine}_channel] \
    [port_bits rx${engine}_count] [port_bits rx${engine}_data]]
  set half [expr { [llength $rx] / 2 }]
  set rx [concat [lrange $rx 0 [expr { $half - 1 }]] [port_bits rx_fclk${engine}] [lrange $rx $half end]]
  set lanes [concat $tx $gap $request $gap $rx]
  if { $engine == 0 } {
    place_edge $lanes M4 west [expr { $die_y1 - 2.0 }] [expr { $middle_y + 1.0 }]
  } else {
    place_edge $lanes M4 west [expr { $die_y0 + 2.0 }] [expr { $middle_y - 1.0 }]
  }
}

# north edge, the ring in the middle between the two alarm groups
set ring [concat [port_bits ring_in_valid] [port_bits ring_in_data] [port_bits rst_ring_n] \
  [port_bits ring_clk] [port_bits ring_out_valid] [port_bits ring_out_data]]
set north [concat [port_bits lop0_valid] [port_bits lop0_channel] [port_bits lop0_lost] $gap \
  $ring $gap [port_bits lop1_valid] [port_bits lop1_channel] [port_bits lop1_lost]]
set pitch 0.48
set middle_x [expr { ($die_x0 + $die_x1) / 2 }]
set span [expr { $pitch * ([llength $north] - 1) }]
place_edge $north M5 north [expr { $middle_x - $span / 2 }] [expr { $middle_x + $span / 2 }]

# south edge, clk_core west of the macros and the rest west of it
set macro_width 0.0
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster fakeregfile_128x64]
  if { $master != "NULL" } {
    set macro_width [expr { double([$master getWidth]) / $dbu }]
  }
}
set columns [dict get {ROW12 12 ROW6X2 6} $::env(HB_MACRO_ARRANGEMENT)]
set macro_west [expr { double([$core xMax]) / $dbu - $columns * ($macro_width + $::env(HB_MACRO_CHANNEL)) }]
set south [concat [port_bits scan_out] [port_bits scan_in] [port_bits scan_en] $gap \
  [port_bits rst_rx1_n] [port_bits rst_rx0_n] [port_bits rst_core_n] $gap $gap]

# With ROW12 the macros leave only the south-west corner of the edge. The group
# is packed at 0.16 um between the first two pairs of M5 straps (core x + 0.3
# and + 5.7, pdn.tcl), and clk_core sits between the second pair and the first
# macro's pin channel. A pin at the die's corner had no access point for the
# detailed router (DRT-0255).
set core_x0 [expr { double([$core xMin]) / $dbu }]
set clock_x [expr { $core_x0 + 6.2 }]
if { $clock_x > $macro_west - 0.3 || $clock_x > $middle_x } {
  utl::error FLW 912 "No room for clk_core at $clock_x um west of the macros at $macro_west um."
}
place_edge $south M5 south [expr { $core_x0 + 0.75 }] [expr { $core_x0 + 0.75 + 0.16 * ([llength $south] - 1) }]
place_edge clk_core M5 south $clock_x $clock_x

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 911 "Ports without a place: $unplaced"
}
