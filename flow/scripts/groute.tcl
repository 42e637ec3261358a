source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set report_file $::env(REPORTS_DIR)/groute_congestion.rpt
pin_access
global_route -congestion_report_file $report_file {*}$::env(GLOBAL_ROUTE_ARGS)
report_wire_length -global_route -summary

# congestion picture over the macros and pins
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] -resolution 0.1 \
  $::env(REPORTS_DIR)/groute_congestion.png
