source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr { [env_var_exists_and_non_empty HB_CHECK_DB] ? $::env(HB_CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb" }]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints read afresh, every name must match
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {STA-036[0-9].*not found} $sdc_log]
if { $unmatched > 0 } {
  lappend failures "$unmatched constraint names match nothing"
}

# every endpoint constrained
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -generated_clocks -no_clock
set setup_log [utl::teeStringEnd]

# a forwarded clock's own port is a clock source, not a data endpoint
set port_names {}
foreach port [get_ports *] {
  dict set port_names [get_full_name $port] 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    if { [dict exists $port_names $source_name] } {
      lappend clock_ports $source_name
    }
  }
}
set setup_findings {}
set announced 0
set listed 0
foreach line [split $setup_log \n] {
  set line [string trim $line]
  if { $line == "" } {
    continue
  }
  if { [regexp {^Warning: There (is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> verb count] } {
    incr announced $count
    continue
  }
  incr listed
  if { [lsearch -exact $clock_ports $line] >= 0 } {
    continue
  }
  lappend setup_findings $line
}
if { $announced != $listed && $announced > 0 } {
  lappend setup_findings "check_setup announced $announced unconstrained endpoints and listed $listed"
}
if { [llength $setup_findings] > 0 } {
  lappend failures "check_setup reports: [lindex $setup_findings 0] ([llength $setup_findings] lines)"
}

# macros legal: inside the core, on the site and row grid, no overlap
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0 } {
    lappend failures "macro $name is off the placement grid"
  }
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [catch { check_placement -verbose } placement_result] ||
     ([string is integer -strict $placement_result] && $placement_result > 0) } {
  lappend failures "check_placement: $placement_result"
}

# every supply pin on its net, and each supply net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt } message] } {
    lappend failures "check_power_grid $net_name: $message"
  }
}

set report [open $::env(REPORTS_DIR)/flow_check.rpt w]
puts $report "database $database"
puts $report "unmatched constraint names: $unmatched"
foreach line $failures {
  puts $report "FAIL $line"
}
close $report
if { $failures != {} } {
  foreach line [lrange $failures 0 19] {
    puts "FAIL $line"
  }
  puts "flow check failed: [llength $failures] findings"
  exit 1
}
puts "flow check passed"
