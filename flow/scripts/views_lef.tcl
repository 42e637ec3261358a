set block [ord::get_db_block]
if { $block == "NULL" } {
  error "no block in the database, give openroad -db"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set decimals [expr { [string length $dbu] - 1 }]

proc microns { value } {
  return [format "%.${::decimals}f" [expr { double($value) / $::dbu }]]
}

proc lef_rect { xl yl xh yh } {
  return "     RECT  [microns $xl] [microns $yl] [microns $xh] [microns $yh] ;"
}

proc read_text { path } {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

# tool abstract with whole layers obstructed
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT_LEF)

# reserved M7 tracks from the routing obstructions
set m7 [$tech findLayer M7]
set half_width [expr { [$m7 getWidth] / 2 }]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] ne "M7" } {
    continue
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { $x ni $tracks || [$box getDX] != 2 * $half_width } {
    error "M7 routing obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax] is not one track wide"
  }
  if { [$box yMin] > $y0 || [$box yMax] < [$die yMax] } {
    error "M7 routing obstruction at x=[microns $x] does not span the block"
  }
  dict set reserved $x 1
}
if { [dict size $reserved] == 0 } {
  error "the database holds no M7 routing obstructions, so the reserved tracks are unknown"
}

# the block's own M7 tracks, each obstructed over the full height
set first [expr { [lindex $tracks 0] - $x0 }]
set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
set own {}
set own_rects {}
set index 0
foreach x $tracks {
  if { $x - $x0 != $first + $index * $pitch } {
    error "the M7 tracks are not evenly spaced at x=[microns $x]"
  }
  if { ![dict exists $reserved $x] } {
    dict set own [expr { $x - $x0 }] 1
    lappend own_rects [lef_rect [expr { $x - $x0 - $half_width }] 0 [expr { $x - $x0 + $half_width }] [$die dy]]
  }
  incr index
}

# Metal that strays off the own tracks (a strap or a via pad) is added as it is, so
# the LEF never shows a track open next to real metal.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_factor 0 $::env(VIEWS_METAL_LEF)
set stray_rects {}
set layer ""
set in_obs 0
set in [open $::env(VIEWS_METAL_LEF)]
while { [gets $in line] >= 0 } {
  if { !$in_obs } {
    set in_obs [expr { $line eq "  OBS" }]
    continue
  }
  if { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] || $layer ne "M7" } {
    continue
  }
  if { [regexp {^\s*POLYGON} $line] } {
    error "M7 polygon in $::env(VIEWS_METAL_LEF), only rectangles are handled"
  }
  if { ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> xl yl xh yh] } {
    continue
  }
  lassign [lmap value [list $xl $yl $xh $yh] { expr { round($value * $dbu) } }] xl yl xh yh
  set x [expr { $first + $pitch * round(double($xl + $xh - 2 * $first) / (2 * $pitch)) }]
  if { ![dict exists $own $x] || $xl < $x - $half_width || $xh > $x + $half_width } {
    lappend stray_rects [lef_rect $xl $yl $xh $yh]
  }
}
close $in
if { !$in_obs } {
  error "no OBS section in $::env(VIEWS_METAL_LEF)"
}
file delete $::env(VIEWS_METAL_LEF)

# obstructions: routing layers over the outline, M7 by track, other layers as written
set abstract [read_text $::env(VIEWS_ABSTRACT_LEF)]
set obs_start [string first "\n  OBS\n" $abstract]
set obs_end [string first "\n  END\nEND [$block getName]" $abstract]
if { $obs_start < 0 || $obs_end < $obs_start } {
  error "no OBS section in $::env(VIEWS_ABSTRACT_LEF)"
}
set obs {}
set layer ""
set routing 0
foreach line [split [string range $abstract [expr { $obs_start + 7 }] $obs_end] "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    lappend obs $line
    set routing [expr { [[$tech findLayer $layer] getType] eq "ROUTING" }]
    if { $layer eq "M7" } {
      lappend obs {*}$own_rects {*}$stray_rects
    } elseif { $routing } {
      lappend obs [lef_rect 0 0 [$die dx] [$die dy]]
    }
  } elseif { [string trim $line] ne "" && !$routing } {
    lappend obs $line
  }
}
if { ![regexp -line {^\s*LAYER M7 ;} [join $obs "\n"]] } {
  error "the tool abstract has no M7 obstruction to replace"
}

set out [open $::env(VIEWS_LEF) w]
puts -nonewline $out [string range $abstract 0 $obs_start]
puts $out "  OBS"
puts $out [join $obs "\n"]
puts -nonewline $out [string range $abstract [expr { $obs_end + 1 }] end]
close $out

puts "views: M7 obstructed on [dict size $own] own tracks, [dict size $reserved] reserved tracks left open"
if { [llength $stray_rects] > 0 } {
  puts "views: [llength $stray_rects] M7 shapes lie off the own tracks and are obstructed as drawn"
}
puts "views: wrote $::env(VIEWS_LEF)"
