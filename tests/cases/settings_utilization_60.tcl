# ----------------------------------------------------------------------------
# settings_utilization_60.tcl : flow settings off the starting utilization
# ----------------------------------------------------------------------------
source flow/settings.tcl

set floorplan_utilization 0.600
