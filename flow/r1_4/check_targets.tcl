# ----------------------------------------------------------------------------
# check_targets.tcl : floorplan check targets of revision 1.4
# ----------------------------------------------------------------------------
set target_utilization   60.0
set target_aspect         5.1
