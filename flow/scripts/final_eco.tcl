source $::env(HB_SCRIPTS)/supply_rc.tcl

# Hold ECO: threshold swaps planned by hold_eco.tcl in a session of FF alone
# and checked in one of SS alone, on a copy of the filled database, then
# applied here. A swap keeps the cell's outline and pins, so no wire changes.
set eco_db $::env(RESULTS_DIR)/6_1_fill_pre_eco.odb
set eco_plan $::env(RESULTS_DIR)/6_1_fill_eco_plan.txt
write_db $eco_db
file delete $eco_plan
foreach eco_corner {FF SS} {
  set eco_log $::env(LOG_DIR)/6_report_eco_[string tolower $eco_corner].log
  if { [catch {
    exec env HB_REPORT_CORNER=$eco_corner HB_REPORT_DB=$eco_db HB_REPORT_DIR=$::env(REPORTS_DIR) \
      HB_ECO_PLAN=$eco_plan HB_HOLD_ECO_MARGIN_PS=$::env(HB_HOLD_ECO_MARGIN_PS) \
      HB_HOLD_ECO_SETUP_MARGIN_PS=$::env(HB_HOLD_ECO_SETUP_MARGIN_PS) \
      openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(HB_SCRIPTS)/hold_eco.tcl \
      > $eco_log 2>@1
  } message] } {
    utl::error FLW 980 "Hold ECO at $eco_corner failed, see $eco_log: $message"
  }
  if { ![file readable $eco_plan] } {
    utl::error FLW 981 "Hold ECO at $eco_corner wrote no plan, see $eco_log"
  }
}

proc hb_apply_plan { plan } {
  set block [ord::get_db_block]
  set count 0
  set file [open $plan]
  while { [gets $file line] >= 0 } {
    # names keep their escapes, so the line is split, not read as a list
    set fields [split $line " "]
    if { [llength $fields] != 3 } {
      utl::error FLW 982 "ECO plan line '$line' is not instance, old master, new master"
    }
    lassign $fields name from to
    set inst [$block findInst $name]
    if { $inst == "NULL" || [[$inst getMaster] getName] ne $from } {
      utl::error FLW 983 "ECO: $name is not a $from here"
    }
    set master [[ord::get_db] findMaster $to]
    if { $master == "NULL" || ![$inst swapMaster $master] } {
      utl::error FLW 984 "ECO: cannot swap $name to $to"
    }
    incr count
  }
  close $file
  return $count
}
utl::info FLW 985 "Hold ECO: [hb_apply_plan $eco_plan] cells swapped to RVT, see 6_report_eco_ff.log and 6_report_eco_ss.log"
file delete $eco_db
