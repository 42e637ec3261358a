source $::env(HB_SCRIPTS)/supply_rc.tcl
