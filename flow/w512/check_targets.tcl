# ----------------------------------------------------------------------------
# check_targets.tcl : floorplan check targets of derivative W512
# ----------------------------------------------------------------------------
set target_utilization   63.1
set target_aspect         4.5
set target_west_offset   24.00
