set block [ord::get_db_block]
if { $block == "NULL" } {
  error "no block in the database, give openroad -db"
}
set tech [ord::get_db_tech]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]

proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box { layer box x0 y0 } {
  return "\[[json_string $layer], [expr { [$box xMin] - $x0 }], [expr { [$box yMin] - $y0 }],\
    [expr { [$box xMax] - $x0 }], [expr { [$box yMax] - $y0 }]\]"
}

# pins
set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [json_box [[$box getTechLayer] getName] $box $x0 $y0]
    }
  }
  lappend pins "    [json_string [$bterm getName]]: {\"direction\": [json_string [$bterm getIoType]],\
    \"use\": [json_string [$bterm getSigType]], \"shapes\": \[[join $shapes {, }]\]}"
}

# M7 tracks and routing obstructions
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if { $grid == "NULL" } {
  error "no M7 track grid in the database"
}
set tracks {}
foreach x [$grid getGridX] {
  lappend tracks [expr { $x - $x0 }]
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M7" } {
    lappend obstructions [json_box M7 $box $x0 $y0]
  }
}

set out [open $::env(VIEWS_FACTS) w]
puts $out "{"
puts $out "  \"design\": [json_string [$block getName]],"
puts $out "  \"dbu\": [$block getDbUnitsPerMicron],"
puts $out "  \"size\": \[[expr { [$die dx] }], [expr { [$die dy] }]\],"
puts $out "  \"m7\": {\"width\": [$m7 getWidth], \"spacing\": [$m7 getSpacing], \"tracks\": \[[join $tracks {, }]\],"
puts $out "    \"obstructions\": \[[join $obstructions {, }]\]},"
puts $out "  \"pins\": {"
puts $out [join $pins ",\n"]
puts $out "  }"
puts $out "}"
close $out
puts "views: [llength $pins] pins, [llength $tracks] M7 tracks, [llength $obstructions] M7 routing obstructions"
puts "views: wrote $::env(VIEWS_FACTS)"
