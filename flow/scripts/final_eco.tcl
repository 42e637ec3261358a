source $::env(HB_SCRIPTS)/supply_rc.tcl

# Hold ECO: threshold swaps planned by hold_eco.tcl in a session of FF alone
# and checked in one of SS alone, on a copy of the filled database, then
# applied here. A swap keeps the cell's outline and pins, so no wire changes.
set eco_db $::env(RESULTS_DIR)/6_1_fill_pre_eco.odb
set eco_plan $::env(RESULTS_DIR)/6_1_fill_eco_plan.txt
write_db $eco_db
file delete $eco_plan
source $::env(HB_SCRIPTS)/eco_procs.tcl
foreach eco_corner {FF SS} {
  eco_plan hold_eco.tcl $eco_corner $eco_db $eco_plan $::env(LOG_DIR)/6_report_eco_[string tolower $eco_corner].log \
    [list HB_HOLD_ECO_MARGIN_PS=$::env(HB_HOLD_ECO_MARGIN_PS) HB_HOLD_ECO_SETUP_MARGIN_PS=$::env(HB_HOLD_ECO_SETUP_MARGIN_PS)]
}
utl::info FLW 985 "Hold ECO: [eco_apply $eco_plan] cells swapped to RVT, see 6_report_eco_ff.log and 6_report_eco_ss.log"
file delete $eco_db
