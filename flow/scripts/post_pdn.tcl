source $::env(HB_SCRIPTS)/m7_reserve.tcl
# the M7 straps reach 11 nm past their outermost V7 cuts
source $::env(HB_SCRIPTS)/pdn_via_enclosure.tcl
utl::info FLW 1034 "Lengthened the M7 straps at [hb_v7_enclosure] V7 cuts."
hb_v7_enclosure_check
# the channel rows leave until the tree is built
source $::env(HB_SCRIPTS)/channel_rows.tcl
hb_remove_channel_rows
