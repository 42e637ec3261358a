set eco_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
set eco_plan $::env(RESULTS_DIR)/5_2_route_eco_plan.txt
set eco_log $::env(LOG_DIR)/5_2_route_eco.log
write_db $eco_db
file delete $eco_plan
source $::env(HB_SCRIPTS)/eco_procs.tcl
eco_plan tx_eco.tcl SS $eco_db $eco_plan $eco_log \
  [list HB_ECO_MARGIN_PS=$::env(HB_ECO_MARGIN_PS) HB_ECO_HOLD_MARGIN_PS=$::env(HB_ECO_HOLD_MARGIN_PS)]
utl::info FLW 955 "TX ECO: [eco_apply $eco_plan] cells swapped to SLVT, see [file tail $eco_log]"
file delete $eco_db
