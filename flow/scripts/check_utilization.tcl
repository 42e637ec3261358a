set band {}
foreach {variable default} {HB_UTIL_MIN 40.0 HB_UTIL_MAX 75.0} {
  set value [expr { [info exists ::env($variable)] ? $::env($variable) : $default }]
  if { ![string is double -strict $value] } {
    puts "utilization check failed: $variable '$value' is not a number"
    exit 1
  }
  lappend band $value
}
lassign $band minimum maximum

# the database comes from openroad -db or from HB_CHECK_DB
if { [ord::get_db_block] == "NULL" } {
  if { ![info exists ::env(HB_CHECK_DB)] || ![file readable $::env(HB_CHECK_DB)] } {
    puts "utilization check failed: no database, give openroad -db or a readable HB_CHECK_DB"
    exit 1
  }
  read_db $::env(HB_CHECK_DB)
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "utilization check failed: the database holds no block"
  exit 1
}

# areas in square microns
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $micron / $micron }]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macros
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}

if { $core_area <= 0.0 || $cells == 0 } {
  puts "utilization check failed: no core area or no standard cells in [$block getName]"
  exit 1
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "core area            %10.1f um2" $core_area]
puts [format "standard-cell area   %10.1f um2 (%d cells)" $cell_area $cells]
puts [format "macro area           %10.1f um2 (%d macros)" $macro_area $macros]
puts [format "utilization          %10.2f %%" $utilization]

# outline frozen at RTL freeze
set micron [$block getDbUnitsPerMicron]
foreach {label box variable} [list core $core HB_FROZEN_CORE_UM die [$block getDieArea] HB_FROZEN_DIE_UM] {
  if { ![info exists ::env($variable)] || [llength $::env($variable)] != 2 } {
    puts "utilization check failed: $variable does not give the frozen $label width and height in um"
    exit 1
  }
  lassign $::env($variable) width height
  set measured [list [expr { double([$box dx]) / $micron }] [expr { double([$box dy]) / $micron }]]
  puts [format "%-20s %10.3f x %.3f um" "$label outline" {*}$measured]
  if { abs([lindex $measured 0] - $width) > 0.5 / $micron || abs([lindex $measured 1] - $height) > 0.5 / $micron } {
    puts [format "utilization check failed: the $label outline is %.3f x %.3f um, not the frozen %s x %s um" \
      {*}$measured $width $height]
    exit 1
  }
}

if { $unplaced > 0 } {
  puts "utilization check failed: $unplaced instances are not placed"
  exit 1
}
if { $utilization < $minimum || $utilization > $maximum } {
  puts [format "utilization check failed: %.2f%% is outside %s%% to %s%%" $utilization $minimum $maximum]
  exit 1
}
puts [format "utilization check passed: %.2f%% within %s%% to %s%%" $utilization $minimum $maximum]
