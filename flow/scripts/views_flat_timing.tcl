source $::env(VIEWS_KIT)/liberty_suppressions.tcl
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
source [file join [file dirname [info script]] views_parasitics.tcl]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(VIEWS_PROJECT_SDC)

# The SDC sets the output loads after the parasitics were read, which OpenSTA
# times wrongly until the SPEF is read again.
source [file join [file dirname [info script]] views_parasitics.tcl]

# clock arrival at each reference register of the port budgets
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set out [open $::env(VIEWS_FLAT_TIMING) w]
foreach { key pin } [array get ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set arrival($side) ""
    dict for { edge time } [::clock_arrival::edges $vertex rise $side] {
      if { [lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise" } {
        set arrival($side) [sta::time_sta_ui $time]
      }
    }
    if { $arrival($side) eq "" } {
      error "no $side arrival of $clock at [get_full_name $pin]"
    }
  }
  puts $out [format "reference %s %s %.3f %.3f" $clock [get_full_name $pin] $arrival(min) $arrival(max)]
  puts "views: $clock budgets count from [get_full_name $pin], arrival [format %.1f $arrival(min)] to [format %.1f $arrival(max)] ps"
}

# the slew that the SDC's driving cell gives at each input port on its real net,
# at which the Liberty model of this corner is written
foreach port [lsort [lmap item [all_inputs] { get_full_name $item }]] {
  set slews {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    set slew [get_property [get_ports $port] $property]
    if { ![string is double -strict $slew] } {
      error "no $property at input $port"
    }
    lappend slews [format %.3f $slew]
  }
  puts $out "slew $port [join $slews { }]"
}

source [file join [file dirname [info script]] views_groups.tcl]
dict for { group slacks } [group_slacks] {
  lassign $slacks setup hold
  foreach value {setup hold} {
    if { [set $value] eq "" } {
      error "no $value path of group $group is timed"
    }
  }
  puts $out [format "group %s %.3f %.3f" $group $setup $hold]
  puts [format "views: %-9s setup %8.1f ps  hold %8.1f ps" $group $setup $hold]
}
close $out
puts "views: wrote $::env(VIEWS_FLAT_TIMING)"
