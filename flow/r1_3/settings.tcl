# ----------------------------------------------------------------------------
# settings.tcl : 150 MHz grade settings over the shared ones
# ----------------------------------------------------------------------------

# ============================================================================
# Placement
# ============================================================================
# Functional setup is repaired after the shared placement stage, with ideal
# clocks, to this margin (ns)
set place_setup_margin   0.20

# ============================================================================
# Repair after the tree, at routing and in the ECO rounds
# ============================================================================
set repair_setup_margin  0.05
set close_setup_margin   0.15

# ============================================================================
# Antenna diodes
# ============================================================================
# The strict antenna deck marked the buffer of an input port, and the scan
# data input of a capture register at a cumulative ratio of 202 whose Metal2
# alone the router's check read at 199.7.
set macro_diode_port_inputs 1
set route_antenna_recheck   1
