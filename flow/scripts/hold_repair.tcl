# Timing repair in two steps, setup and then hold, with the kit's hold
# buffers HB1xp67 to HB4xp67 (RVT) free for the hold step alone. The
# platform bars every *xp* cell, these among them, so that the hold repair
# took BUFx2 (about 15 ps at FF): release 1.1 ended with 4,541 hold buffers,
# 8.2% of its cells. OpenROAD's hold repair takes the free buffer with the
# most delay per area, HB4xp67_ASAP7_75t_R (about 38 ps for 0.102 um2, against
# 15 ps for 0.073 um2), and no other repair sees the delay cells.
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
  unset_dont_use $cells
  if { [info exists ::env(HB_HOLD_SETUP_MARGIN_PS)] && $::env(HB_HOLD_SETUP_MARGIN_PS) ne "" } {
    $helper -hold -setup_margin $::env(HB_HOLD_SETUP_MARGIN_PS)
  } else {
    $helper -hold
  }
  set_dont_use $cells
}
