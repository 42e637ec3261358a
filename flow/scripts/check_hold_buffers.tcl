set limit [expr { [info exists ::env(HB_HOLD_BUFFER_LIMIT)] ? $::env(HB_HOLD_BUFFER_LIMIT) : 2270 }]
if { ![string is integer -strict $limit] || $limit < 0 } {
  puts "hold buffer check failed: HB_HOLD_BUFFER_LIMIT '$limit' is not a count"
  exit 1
}

# the database comes from openroad -db or from HB_CHECK_DB
if { [ord::get_db_block] == "NULL" } {
  if { ![info exists ::env(HB_CHECK_DB)] || ![file readable $::env(HB_CHECK_DB)] } {
    puts "hold buffer check failed: no database, give openroad -db or a readable HB_CHECK_DB"
    exit 1
  }
  read_db $::env(HB_CHECK_DB)
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "hold buffer check failed: the database holds no block"
  exit 1
}

set counts [dict create]
set cells 0
set odd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
       [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    continue
  }
  incr cells
  # Hold buffers are found by name, because repair_timing -hold names every
  # buffer that it inserts hold<N> and the hold ECOs insert none.
  if { ![regexp {^hold[0-9]+$} [$inst getName]] } {
    continue
  }
  # a buffer or delay cell has one input A and one output Y
  set signals {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      lappend signals [$mterm getName]
    }
  }
  set signals [lsort $signals]
  if { ![regexp {^(BUF|HB)} [$master getName]] || $signals ne {A Y} } {
    lappend odd "[$inst getName] ([$master getName])"
    continue
  }
  dict incr counts [$master getName]
}
if { $cells == 0 } {
  puts "hold buffer check failed: no standard cells in [$block getName]"
  exit 1
}
set total 0
foreach master [lsort [dict keys $counts]] {
  puts [format "%-24s %6d hold buffers" $master [dict get $counts $master]]
  incr total [dict get $counts $master]
}
puts [format "total %6d hold buffers among %d standard cells, %.1f%%" $total $cells [expr { 100.0 * $total / $cells }]]
if { $odd != {} } {
  puts "hold buffer check failed: [llength $odd] instances named as hold buffers are not buffers, first [lindex $odd 0]"
  exit 1
}
if { $total > $limit } {
  puts "hold buffer check failed: $total hold buffers, limit $limit"
  exit 1
}
puts "hold buffer check passed: $total hold buffers, limit $limit"
