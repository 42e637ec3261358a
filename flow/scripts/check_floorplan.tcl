source $::env(SCRIPTS_DIR)/util.tcl
set placed [expr { [env_var_exists_and_non_empty HB_CHECK_DB] ? $::env(HB_CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb" }]
set floorplan [expr { [env_var_exists_and_non_empty HB_CHECK_FLOORPLAN_DB] ? \
  $::env(HB_CHECK_FLOORPLAN_DB) : "$::env(RESULTS_DIR)/2_floorplan.odb" }]
set failures {}
set notes {}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# utilization at floorplan, without taps and the scan input ties that the chains replace
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    continue
  }
  if { [string match TIELO* [$master getName]] } {
    set loads {}
    foreach iterm [[[lindex [$inst getITerms] 0] getNet] getITerms] {
      lappend loads [[$iterm getMTerm] getName]
    }
    if { [lsort -unique [lsearch -all -inline -not -exact $loads L]] == "SI" } {
      continue
    }
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
}
set core [$floorplan_block getCoreArea]
set utilization [expr { 100.0 * $area / (double([$core dx]) * [$core dy]) }]
set aspect [expr { double([$core dy]) / [$core dx] }]
lappend notes [format "floorplan utilization %.2f%%, height to width %.3f" $utilization $aspect]
if { abs($utilization - $::env(HB_UTILIZATION)) > 1.0 } {
  lappend failures [format "floorplan utilization %.2f%% is not within 1 point of %s%%" $utilization $::env(HB_UTILIZATION)]
}
if { abs($aspect - $::env(HB_ASPECT)) > 0.02 } {
  lappend failures [format "core height to width is %.3f, not %s" $aspect $::env(HB_ASPECT)]
}

read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]

# pin sides and order per interface
set sides {
  {^(tx|rx)[01]_|^req[01]_|^(tx|rx)_fclk[01]$} west
  {^lop[01]_|^ring_|^rst_ring_n$} north
  {^clk_core$|^rst_(core|rx[01])_n$|^scan_} south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 } {
    lappend failures "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [regexp {^M([0-9])$} $layer -> level] && $level > 7 } {
    lappend failures "signal port $name is on $layer"
  }
  set edge ""
  if { [$box xMin] <= [$die xMin] } { set edge west }
  if { [$box xMax] >= [$die xMax] } { set edge east }
  if { [$box yMin] <= [$die yMin] } { set edge south }
  if { [$box yMax] >= [$die yMax] } { set edge north }
  set expected ""
  foreach {pattern side} $sides {
    if { [regexp $pattern $name] } {
      set expected $side
      break
    }
  }
  if { $expected == "" || $edge != $expected } {
    lappend failures "port $name is on the '$edge' edge, expected '$expected'"
  }
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [regexp {^(tx|rx|req)([01])_|^(tx|rx)_fclk([01])$} $name -> group engine - fclk_engine] } {
    if { $group == "" } {
      set group [string range $name 0 1]fclk
      set engine $fclk_engine
    }
    lappend west($engine,$group) $y
    if { ($engine == 0) != ($y > $middle_y) } {
      lappend failures "port $name is in the wrong half"
    }
  }
}
foreach engine {0 1} {
  set sign [expr { $engine == 0 ? 1 : -1 }]
  set tx_inner [expr { $sign * [tcl::mathfunc::min {*}[lmap y $west($engine,tx) { expr { $sign * $y } }]] }]
  set request_outer [expr { $sign * [tcl::mathfunc::max {*}[lmap y $west($engine,req) { expr { $sign * $y } }]] }]
  set request_inner [expr { $sign * [tcl::mathfunc::min {*}[lmap y $west($engine,req) { expr { $sign * $y } }]] }]
  set rx_outer [expr { $sign * [tcl::mathfunc::max {*}[lmap y $west($engine,rx) { expr { $sign * $y } }]] }]
  if { !($sign * $tx_inner > $sign * $request_outer && $sign * $request_inner > $sign * $rx_outer) } {
    lappend failures "engine $engine west pins are not TX, request, RX from the outer edge"
  }
  set rx_sorted [lsort -integer $west($engine,rx)]
  set clock_rank [lsearch -exact -integer [lsort -integer [concat $west($engine,rx) $west($engine,rxfclk)]] \
    $west($engine,rxfclk)]
  if { abs($clock_rank - [llength $rx_sorted] / 2) > 2 } {
    lappend failures "rx_fclk$engine is not in the middle of its lane"
  }
  if { [microns [expr { abs($west($engine,txfclk) - $tx_inner) }]] > 2.0 } {
    lappend failures "tx_fclk$engine is not beside its lane"
  }
}

# macros: half, orientation, table order, channel on the pin side and no rows in the keep-out
set tables {gen 0 ana 1 cnt 2 count 2}
set channel_min [expr { $::env(HB_MACRO_CHANNEL) - 0.06 }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    lappend macros $inst
  }
}
if { [llength $macros] != 24 } {
  lappend failures "[llength $macros] macros, expected 24"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  regexp {u_engine([01])(.*)$} $name -> engine rest
  regexp -nocase {(gen|ana|cnt|count)} $rest -> table
  set table [dict get $tables [string tolower $table]]
  set orientation [$inst getOrient]
  set expected [expr { $engine == 0 ? "R0" : "MX" }]
  if { $orientation != $expected } {
    lappend failures "macro $name is $orientation, expected $expected"
  }
  if { ($engine == 0) != ([$box yMin] >= $middle_y) || ($engine == 1) != ([$box yMax] <= $middle_y) } {
    lappend failures "macro $name is not in the half of engine $engine"
  }
  lappend column($engine,$table) [$box xMin]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other == $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] } {
      continue
    }
    if { [$other_box xMax] <= [$box xMin] && [microns [expr { [$box xMin] - [$other_box xMax] }]] < $channel_min } {
      lappend failures "macro $name has less than $::env(HB_MACRO_CHANNEL) um free on its pin side"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] + [$block micronsToDbu $::env(MACRO_ROWS_HALO_X)] - 1 &&
         [$row_box xMax] > [$box xMin] - [$block micronsToDbu $::env(MACRO_ROWS_HALO_X)] + 1 &&
         [$row_box yMin] < [$box yMax] + [$block micronsToDbu $::env(MACRO_ROWS_HALO_Y)] - 1 &&
         [$row_box yMax] > [$box yMin] - [$block micronsToDbu $::env(MACRO_ROWS_HALO_Y)] + 1 } {
      lappend failures "row [$row getName] enters the keep-out of macro $name"
      break
    }
  }
}
foreach engine {0 1} {
  foreach {west_table east_table} {0 1 1 2} {
    if { [info exists column($engine,$west_table)] && [info exists column($engine,$east_table)] &&
         [tcl::mathfunc::max {*}$column($engine,$west_table)] > [tcl::mathfunc::min {*}$column($engine,$east_table)] } {
      lappend failures "engine $engine tables are not generator, analyzer, counters from west to east"
    }
  }
}

# scan: plain flops only in synchronizers, SE on scan_en, SI tied or stitched
source $::env(HB_SCRIPTS)/sync_stages.tcl
set synchronizers [synchronizer_stages $block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Walks back from a net through the buffers and inverter pairs that repair adds.
proc buffered_source { net } {
  set inverted 0
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      break
    }
    if { [string match INV* $master] } {
      set inverted [expr { !$inverted }]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [string match DFFHQN* $master] && [lsearch -exact $synchronizers $inst] < 0 &&
       ![regexp {(^|[./])u_rst[A-Za-z0-9_]*sync} $name] } {
    lappend failures "flop $name is still $master"
  }
  if { [string match SDFH* $master] || [string match ICG* $master] } {
    if { [buffered_source [[$inst findITerm SE] getNet]] != [list $scan_enable 0] } {
      lappend failures "$name has SE off scan_en"
    }
  }
  if { [string match SDFH* $master] } {
    incr scan_flops
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if { $driver != "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]] } {
      incr stitched
    }
  }
}
lappend notes "scan flops $scan_flops, stitched scan inputs $stitched"

# routing layers: signals M1 to M7, supplies M8 and M9 on top, a third of M7 kept
if { $::env(MIN_ROUTING_LAYER) != "M2" || $::env(MAX_ROUTING_LAYER) != "M7" } {
  lappend failures "signal routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if { [lsearch $layers M9] < 0 || [lsearch $layers M8] < 0 } {
    lappend failures "supply [$net getName] has no M8 and M9 straps"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if { [[$pin_box getTechLayer] getName] ni {M8 M9} } {
          lappend failures "supply pin [$bterm getName] is on [[$pin_box getTechLayer] getName]"
        }
      }
    }
  }
}
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [llength [[$block findTrackGrid $m7] getGridX]]
set kept 0
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "M7" &&
       [[$obstruction getBBox] getDY] == [$die dy] } {
    incr kept
  }
}
if { $kept != ($tracks + 2) / 3 } {
  lappend failures "$kept of $tracks M7 tracks are kept for the top level, expected one in three"
}

set report [open $::env(REPORTS_DIR)/check_floorplan.rpt w]
foreach line [concat $notes [lmap line $failures { string cat "FAIL " $line }]] {
  puts $line
  puts $report $line
}
close $report
if { $failures != {} } {
  puts "floorplan check failed: [llength $failures] findings"
  exit 1
}
puts "floorplan check passed"
