source $::env(VIEWS_KIT)/liberty_suppressions.tcl
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
source [file join [file dirname [info script]] views_parasitics.tcl]

# The project SDC is read without its set_driving_cell, because write_timing_model
# would add the driver's delay to every arc from a port, the clock ports included.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set skipped_drivers 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {
  incr ::skipped_drivers
}
source $::env(VIEWS_PROJECT_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
puts "views: $skipped_drivers set_driving_cell commands of the project SDC left out"

write_timing_model -library_name $::env(VIEWS_LIBRARY_NAME) $::env(VIEWS_LIB)
puts "views: wrote $::env(VIEWS_LIB)"
