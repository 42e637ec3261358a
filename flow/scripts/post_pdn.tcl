source $::env(HB_SCRIPTS)/m7_reserve.tcl
# the channel rows leave until the tree is built
source $::env(HB_SCRIPTS)/channel_rows.tcl
hb_remove_channel_rows
