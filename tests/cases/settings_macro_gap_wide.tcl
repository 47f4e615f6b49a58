# ----------------------------------------------------------------------------
# settings_macro_gap_wide.tcl : flow settings asking a wider macro gap than
# the placed block has
# ----------------------------------------------------------------------------
source flow/settings.tcl

set floorplan_macro_gap 3.84
