# ----------------------------------------------------------------------------
# settings_core_small.tcl : flow settings with a core too small to fit
# ----------------------------------------------------------------------------
source flow/settings.tcl

# The frozen core less 19 rows, which puts the netlist near 59 %
set floorplan_core_size {3181.44 635.04}
