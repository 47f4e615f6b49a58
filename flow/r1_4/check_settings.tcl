# ----------------------------------------------------------------------------
# check_settings.tcl : settings of revision 1.4 for the checks
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/r1_4/settings.tcl
