source $::env(HB_SCRIPTS)/scan_swap.tcl

set block [ord::get_db_block]

# forwarded clock cells stay as built
set fclk_cells 0
foreach inst [$block getInsts] {
  if { [regexp {fclk} [$inst getName]] && [regexp {^(INVx2|BUFx4)_ASAP7_75t_R$} [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr fclk_cells
  }
}
if { $fclk_cells != 4 } {
  utl::error FLW 903 "Found $fclk_cells forwarded clock cells, expected 4."
}

# cell and macro area with scan flops in
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# outline, height to width 3:2, whole sites and an even number of rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set utilization [expr { $::env(HB_UTILIZATION) / 100.0 }]
if { [env_var_exists_and_non_empty HB_CORE_SIZE] } {
  lassign $::env(HB_CORE_SIZE) core_width core_height
} else {
  set core_needed [expr { ($cell_area + $macro_area) / $utilization }]
  set core_width [expr { sqrt($core_needed / $::env(HB_ASPECT)) }]
  set core_height [expr { $core_width * $::env(HB_ASPECT) }]
  set core_width [expr { round($core_width / $site_width) * $site_width }]
  set core_height [expr { round($core_height / (2 * $row_height)) * 2 * $row_height }]
}
set margin $::env(HB_DIE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

set lines [list \
  [format "cell area with scan flops  %10.1f um2" $cell_area] \
  [format "macro area                 %10.1f um2" $macro_area] \
  [format "target utilization         %10.1f %%" $::env(HB_UTILIZATION)] \
  [format "core                       %10.3f x %.3f um" $core_width $core_height] \
  [format "die                        %10.3f x %.3f um" $die_width $die_height] \
  [format "utilization                %10.2f %%" \
    [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]]
set report [open $::env(REPORTS_DIR)/floorplan_outline.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
