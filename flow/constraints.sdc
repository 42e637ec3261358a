# The project constraints are read through this file so that a change to them
# reruns the flow from the floorplan on, not synthesis, whose period is fixed
# by ABC_CLOCK_PERIOD_IN_PS.
source $::env(HB_SDC_FILE)
