source $::env(HB_SCRIPTS)/supply_rc.tcl

# release 1.2's inner ECO, which the ECO's new paths now need
source $::env(HB_SCRIPTS)/eco_procs.tcl
set swaps [eco_round inner_eco.tcl {SS FF} $::env(RESULTS_DIR)/6_1_fill_inner_eco_plan.txt 6_report_inner_eco \
  [list HB_INNER_ECO_MARGIN_PS=$::env(HB_INNER_ECO_MARGIN_PS) HB_INNER_ECO_HOLD_MARGIN_PS=$::env(HB_INNER_ECO_HOLD_MARGIN_PS)]]
utl::info FLW 988 "Inner ECO: $swaps cells swapped to LVT, see 6_report_inner_eco_ss.log and 6_report_inner_eco_ff.log"
