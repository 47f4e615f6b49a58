# ----------------------------------------------------------------------------
# settings_w512_no_corridor.tcl : W512 settings without the west corridor
# ----------------------------------------------------------------------------
source flow/w512/check_settings.tcl

set floorplan_west_offset 0.00
