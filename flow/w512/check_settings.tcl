# ----------------------------------------------------------------------------
# check_settings.tcl : settings of derivative W512 for the checks
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/w512/settings.tcl
