# The stock stage repairs slew and capacitance before it repairs timing, and the
# timing repair can undo some of it: in run release-4 it left 41 scan-enable
# pins at 250 to 274 ps against the SDC's 250 ps at SS on the global routes. The
# design rules are repaired once more on the global routes, and the nets that
# change are routed again.
estimate_parasitics -global_routing
repair_design_helper
source $::env(HB_SCRIPTS)/supply_connect.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# SRAM clock routes after the stage's last route (the first is checked in
# groute_setup.tcl)
source $::env(HB_SCRIPTS)/sram_clk_routes.tcl
hb_sram_clk_route_check "at the end"
