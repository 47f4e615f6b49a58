# ----------------------------------------------------------------------------
# settings_macro_gap_0.tcl : flow settings with abutting weight and feed macros
# ----------------------------------------------------------------------------
source flow/settings.tcl

set floorplan_macro_gap 0.0
