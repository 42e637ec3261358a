# After the power grid: the M7 reservation, and the channel rows leave until
# the tree is built (channel_rows.tcl).
source $::env(HB_SCRIPTS)/m7_reserve.tcl
source $::env(HB_SCRIPTS)/channel_rows.tcl
hb_remove_channel_rows
