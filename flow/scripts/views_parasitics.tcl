if { $::env(VIEWS_SPEF) ne "" } {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(VIEWS_KIT)/setRC.tcl
  if { [grt::have_routes] } {
    puts "views: note: no SPEF given, parasitics are estimated from the global route"
    estimate_parasitics -global_routing
  } else {
    puts "views: note: no SPEF and no global route, parasitics are estimated from the placement"
    estimate_parasitics -placement
  }
}
