read_db $::env(HB_PNG_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# macros over the placement density, without the power grid or names
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
gui::set_display_controls "Heat Maps/Placement Density" visible true

save_image -area [list 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] -width 420 $::env(HB_PNG_FILE)
