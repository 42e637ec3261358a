set port_groups {
  request {req0_* req1_*} input
  rx {rx0_* rx1_*} input
  tx {tx0_* tx1_*} output
  alarm {lop0_* lop1_*} output
  ring_in {ring_in_*} input
  ring_out {ring_out_*} output
  scan_in {scan_in*} input
  scan_out {scan_out*} output
}

# worst slack of the paths from or to a group's ports, or nothing when none is timed
proc group_slack { patterns direction path_delay } {
  set ports [get_ports $patterns]
  if { $direction eq "input" } {
    set paths [find_timing_paths -from $ports -path_delay $path_delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $path_delay -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc group_slacks { } {
  set slacks {}
  foreach { group patterns direction } $::port_groups {
    dict set slacks $group [list [group_slack $patterns $direction max] [group_slack $patterns $direction min]]
  }
  return $slacks
}
