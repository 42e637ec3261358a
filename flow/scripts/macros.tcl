set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set row [lindex [$block getRows] 0]
set site_width [expr { double([[$row getSite] getWidth]) / $dbu }]
set row_height [expr { double([[$row getSite] getHeight]) / $dbu }]
set channel $::env(HB_MACRO_CHANNEL)

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

# tables by instance name: engine, then table, then the one bank number
set tables {gen 0 ana 1 cnt 2 count 2}
set found 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {u_engine([01])(.*)$} $name -> engine rest] ||
       ![regexp -nocase {(gen|ana|cnt|count)} $rest -> table] ||
       [llength [set banks [regexp -all -inline {[0-9]+} $rest]]] != 1 } {
    utl::error FLW 920 "Cannot tell engine, table and bank of macro $name."
  }
  set key $engine,[dict get $tables [string tolower $table]],[lindex $banks 0]
  if { [info exists macro($key)] } {
    utl::error FLW 921 "Macros $macro($key) and $name both map to $key."
  }
  set macro($key) $inst
  incr found
}
if { $found != 24 } {
  utl::error FLW 922 "Found $found fakeregfile_128x64 macros, expected 24."
}
set master [$macro(0,0,0) getMaster]
set macro_width [expr { double([$master getWidth]) / $dbu }]
set macro_height [expr { double([$master getHeight]) / $dbu }]
set pitch [expr { $macro_width + $channel }]

# Column and row (0 is the outer edge) of every table bank, west to east in the
# order generator, analyzer, counters.
switch $::env(HB_MACRO_ARRANGEMENT) {
  ROW12 {
    set columns 12
    foreach table {0 1 2} {
      foreach bank {0 1 2 3} {
        set slot($table,$bank) [list [expr { 4 * $table + $bank }] 0]
      }
    }
  }
  ROW6X2 {
    set columns 6
    foreach table {0 1 2} {
      foreach bank {0 1 2 3} {
        set slot($table,$bank) [list [expr { 2 * $table + $bank % 2 }] [expr { $bank / 2 }]]
      }
    }
  }
  default {
    utl::error FLW 923 "Unknown macro arrangement $::env(HB_MACRO_ARRANGEMENT)."
  }
}
if { $columns * $pitch > $core_x1 - $core_x0 } {
  utl::error FLW 924 [format "%s needs %.2f um of width, the core has %.2f um." \
    $::env(HB_MACRO_ARRANGEMENT) [expr { $columns * $pitch }] [expr { $core_x1 - $core_x0 }]]
}

# Pins face west (R0 north, MX south) and each column keeps its channel on the
# west side. Corners lie on the site and row grid, and rows are stepped until
# the pins sit on M4 tracks, so pin access needs no jogs.
set dbu_row [$block micronsToDbu $row_height]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr { [lindex $m4_tracks 1] - $m4_origin }]
set pin_mpin [lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0]
set pin_box [lindex [$pin_mpin getGeometry] 0]
set pin_center [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set period [expr { $m4_pitch / [gcd $dbu_row $m4_pitch] }]
set level_rows [expr { int(ceil($macro_height / $row_height / $period - 1e-6)) * $period }]
foreach key [lsort [array names macro]] {
  lassign [split $key ,] engine table bank
  lassign $slot($table,$bank) column level
  set x [expr { $core_x1 - ($columns - $column) * $pitch + $channel }]
  set x [$block micronsToDbu [expr { $core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width }]]
  set core_rows [expr { int(floor(($core_y1 - $core_y0) / $row_height + 1e-6)) }]
  set macro_rows [expr { int(ceil($macro_height / $row_height - 1e-6)) }]
  if { $engine == 0 } {
    set orientation R0
    set first_row [expr { $core_rows - $macro_rows - $level * $level_rows }]
    set step -1
  } else {
    set orientation MX
    set first_row [expr { $level * $level_rows }]
    set step 1
  }
  for { set offset 0 } { $offset < $period } { incr offset } {
    set y [expr { [$block micronsToDbu $core_y0] + ($first_row + $step * $offset) * $dbu_row }]
    set pin_y [expr { $orientation == "R0" ? $y + $pin_center : $y + [$master getHeight] - $pin_center }]
    if { ($pin_y - $m4_origin) % $m4_pitch == 0 } {
      break
    }
  }
  $macro($key) setOrient $orientation
  $macro($key) setLocation $x $y
  $macro($key) setPlacementStatus FIRM
  set box [$macro($key) getBBox]
  puts [format "%-44s %-3s %9.3f %9.3f" [$macro($key) getName] $orientation \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
