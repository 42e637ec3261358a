source $::env(VIEWS_KIT)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(VIEWS_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
source [file join [file dirname [info script]] views_parasitics.tcl]

set ::clock_tree_built 1
source $::env(VIEWS_PROJECT_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC)
puts "views: wrote $::env(VIEWS_SDC)"
