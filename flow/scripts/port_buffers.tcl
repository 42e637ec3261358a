set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { $::env(HB_PORT_BUFFER_REACH_UM) * $dbu }]
set pin_master [$db findMaster $::env(HB_PORT_BUFFER_CELL)]
if { $pin_master == "NULL" } {
  utl::error FLW 950 "No cell $::env(HB_PORT_BUFFER_CELL) for the port buffers."
}
set core [$block getCoreArea]
set inset [expr { 2 * $dbu }]

set added 0
set report [open $::env(REPORTS_DIR)/port_buffers.rpt w]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  # TX pins are left alone, because they are timed against tx_fclk and their
  # drivers already stand beside them.
  if { [$bterm getIoType] ne "OUTPUT" || [regexp {^tx} $name] } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      lappend drivers $iterm
    }
  }
  if { [llength $drivers] != 1 } {
    utl::warn FLW 951 "Port $name has [llength $drivers] drivers, left alone."
    continue
  }
  set driver [lindex $drivers 0]
  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set location [[$driver getInst] getLocation]
  set distance [expr { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) }]
  # A far driver gets a second buffer at the pin, because the flow's repair
  # does not mend a port net's slew (scan_out and two lop1 pins reached 300 to
  # 356 ps against the SDC's 250 ps in run release-3).
  if { $distance <= $reach } {
    continue
  }

  # The driver and any inner loads move to a new net that feeds the buffer at
  # the pin, which drives the port's net alone.
  regsub -all {[][]} $name _ stem
  set buffer [odb::dbInst_create $block $pin_master "port_buffer_$stem"]
  set inner [odb::dbNet_create $block "port_buffer_${stem}_in"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set x [expr { min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset) }]
  # The legalizer moves the buffer to the nearest free site, and the long wire
  # becomes an inner net that the repair after global route sees.
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
  puts $report [format "%-20s driver %-40s %7.1f um from the pin" $name \
    [[$driver getInst] getName] [expr { double($distance) / $dbu }]]
}
close $report
utl::info FLW 952 "Added $added port buffers at output pins more than $::env(HB_PORT_BUFFER_REACH_UM) um\
  from their drivers."
