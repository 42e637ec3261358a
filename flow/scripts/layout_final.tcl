read_db $::env(HB_PNG_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# macros, cells and signal wires, without the power grid, fill or names
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false

# Standard cells are drawn at this scale only in the detailed view. Only M4
# and M5 are shown, because M2 and M3 hide the cells and M6 and M7 the macros.
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true

save_image -area [list 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] -width $::env(HB_PNG_WIDTH) \
  $::env(HB_PNG_FILE)
puts "layout picture: drew $::env(HB_PNG_FILE)"
