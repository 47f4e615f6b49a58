# ----------------------------------------------------------------------------
# check_settings.tcl : settings of revision 1.4 for the checks
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/r1_4/settings.tcl

# Targets of the shorter outline
set target_utilization   60.0
set target_aspect         5.1
