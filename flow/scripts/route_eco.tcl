# Route-stage ECO: the TX pin paths' threshold swaps, planned by tx_eco.tcl in
# a session of the slow corner alone on a copy of the routed database, and
# applied here. A swap keeps the cell's outline and pins, so no wire changes.
set eco_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
set eco_plan $::env(RESULTS_DIR)/5_2_route_eco_plan.txt
set eco_log $::env(LOG_DIR)/5_2_route_eco.log
write_db $eco_db
file delete $eco_plan
if { [catch {
  exec env HB_REPORT_CORNER=SS HB_REPORT_DB=$eco_db HB_REPORT_DIR=$::env(REPORTS_DIR) \
    HB_ECO_PLAN=$eco_plan HB_ECO_MARGIN_PS=$::env(HB_ECO_MARGIN_PS) \
    HB_ECO_HOLD_MARGIN_PS=$::env(HB_ECO_HOLD_MARGIN_PS) \
    openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(HB_SCRIPTS)/tx_eco.tcl \
    > $eco_log 2>@1
} message] } {
  utl::error FLW 950 "TX ECO planning failed, see $eco_log: $message"
}
if { ![file readable $eco_plan] } {
  utl::error FLW 951 "TX ECO planning wrote no plan, see $eco_log"
}
set eco_block [ord::get_db_block]
set eco_count 0
set eco_file [open $eco_plan]
while { [gets $eco_file eco_line] >= 0 } {
  # names keep their escapes, so the line is split, not read as a list
  set eco_fields [split $eco_line " "]
  if { [llength $eco_fields] != 3 } {
    utl::error FLW 952 "TX ECO plan line '$eco_line' is not instance, old master, new master"
  }
  lassign $eco_fields eco_name eco_from eco_to
  set eco_inst [$eco_block findInst $eco_name]
  if { $eco_inst == "NULL" || [[$eco_inst getMaster] getName] ne $eco_from } {
    utl::error FLW 953 "TX ECO: $eco_name is not a $eco_from here"
  }
  set eco_master [[ord::get_db] findMaster $eco_to]
  if { $eco_master == "NULL" || ![$eco_inst swapMaster $eco_master] } {
    utl::error FLW 954 "TX ECO: cannot swap $eco_name to $eco_to"
  }
  incr eco_count
}
close $eco_file
utl::info FLW 955 "TX ECO: $eco_count cells swapped to SLVT, see [file tail $eco_log]"
file delete $eco_db
