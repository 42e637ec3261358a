add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

source $::env(HB_SCRIPTS)/supply_connect.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Every third M7 track is kept for the top level, so the M7 straps are one
# track wide and sit on the two free tracks between, VDD on the first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_pitch [expr { double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu }]
set m7_width 0.032
set core_x0 [expr { double([[$block getCoreArea] xMin]) / $dbu }]
# pdngen takes the offset to the strap's centre line
set m7_offset [expr { double([lindex $m7_tracks 0]) / $dbu + $m7_pitch - $core_x0 }]
while { $m7_offset < 0 } {
  set m7_offset [expr { $m7_offset + 3 * $m7_pitch }]
}

# rows at the pin end of the SRAM channels, before the grid gives them rails
source $::env(HB_SCRIPTS)/channel_rows.tcl
hb_channel_rows
source $::env(HB_SCRIPTS)/supply_connect.tcl
set hb_centres [lsort -integer -unique $::hb_channel_centres]
if { [llength $hb_centres] < 2 } {
  utl::error FLW 994 "Channel rows: [llength $hb_centres] channel positions, too few for a strap pitch."
}
# The macros stand on the site grid, so their pitch varies by a site; the
# straps take the mean pitch, and every channel's middle must lie within
# 0.2 um of its strap pair's.
set hb_channel_pitch [expr { round(double([lindex $hb_centres end] - [lindex $hb_centres 0]) / ([llength $hb_centres] - 1)) }]
set hb_index 0
foreach centre $hb_centres {
  set hb_off [expr { $centre - [lindex $hb_centres 0] - $hb_index * $hb_channel_pitch }]
  if { abs($hb_off) > 0.2 * $dbu } {
    utl::error FLW 995 "Channel rows: channel [expr { double($centre) / $dbu }] um lies [expr { double($hb_off) / $dbu }] um off the strap pitch."
  }
  incr hb_index
}

# Over a macro (10.2 uA/um2) the M5 and M6 straps at 5.4 um keep the worst path near 5.1 mV,
# a third of the 15.75 mV budget (2.5% of 0.63 V); at 10.8 um it would be 13.6 mV.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# A pair of M5 straps down the middle of every SRAM channel feeds the rails of
# the channel rows, which the straps at 5.4 um all miss.
set hb_channel_offset [expr { double([lindex $hb_centres 0]) / $dbu - $core_x0 - (0.12 + 0.072) / 2 }]
while { $hb_channel_offset - double($hb_channel_pitch) / $dbu > 0 } {
  set hb_channel_offset [expr { $hb_channel_offset - double($hb_channel_pitch) / $dbu }]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr { double($hb_channel_pitch) / $dbu }] \
  -offset $hb_channel_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr { $m7_pitch - $m7_width }] \
  -pitch [expr { 36 * $m7_pitch }] -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros take their M4 stripes from the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $::env(HB_CHANNEL_ROW_MARGIN_UM) 2.0 $::env(HB_CHANNEL_ROW_MARGIN_UM) 2.0]
add_pdn_connect -grid macros -layers {M4 M5}
