proc hb_hold_cells { } {
  set cells {}
  foreach name $::env(HB_HOLD_CELLS) {
    set found [get_lib_cells -quiet */$name]
    if { [llength $found] == 0 } {
      utl::error FLW 980 "Hold cell $name is in no Liberty file read."
    }
    lappend cells {*}$found
  }
  return $cells
}

# HB_HOLD_SETUP_MARGIN_PS, where set, is the setup margin of the hold step
# alone: a hold buffer goes in only where the path keeps that much setup slack.
# The flow leaves it unset (the step then keeps SETUP_SLACK_MARGIN, 0 ps).
proc hb_repair_setup_then_hold { {helper repair_timing_helper} } {
  $helper -setup
  set cells [hb_hold_cells]
  # The platform bars every *xp* cell, so the kit's delay cells are released
  # for the hold step alone. With BUFx2 (about 15 ps at FF, against 38 ps for
  # HB4xp67) release 1.1 ended with 4,541 hold buffers.
  unset_dont_use $cells
  if { [info exists ::env(HB_HOLD_SETUP_MARGIN_PS)] && $::env(HB_HOLD_SETUP_MARGIN_PS) ne "" } {
    $helper -hold -setup_margin $::env(HB_HOLD_SETUP_MARGIN_PS)
  } else {
    $helper -hold
  }
  set_dont_use $cells
}
