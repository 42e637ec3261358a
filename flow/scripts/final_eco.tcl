source $::env(HB_SCRIPTS)/supply_rc.tcl

source $::env(HB_SCRIPTS)/eco_procs.tcl

# inner ECO
# It runs ahead of the hold ECO, so that the hold ECO times its LVT swaps.
set swaps [eco_round inner_eco.tcl {SS FF} $::env(RESULTS_DIR)/6_1_fill_inner_eco_plan.txt 6_report_inner_eco \
  [list HB_INNER_ECO_MARGIN_PS=$::env(HB_INNER_ECO_MARGIN_PS) HB_INNER_ECO_HOLD_MARGIN_PS=$::env(HB_INNER_ECO_HOLD_MARGIN_PS)]]
utl::info FLW 988 "Inner ECO: $swaps cells swapped to LVT, see 6_report_inner_eco_ss.log and 6_report_inner_eco_ff.log"

# hold ECO
set swaps [eco_round hold_eco.tcl {FF SS} $::env(RESULTS_DIR)/6_1_fill_eco_plan.txt 6_report_eco \
  [list HB_HOLD_ECO_MARGIN_PS=$::env(HB_HOLD_ECO_MARGIN_PS) HB_HOLD_ECO_SETUP_MARGIN_PS=$::env(HB_HOLD_ECO_SETUP_MARGIN_PS)]]
utl::info FLW 985 "Hold ECO: $swaps cells swapped to RVT, see 6_report_eco_ff.log and 6_report_eco_ss.log"
