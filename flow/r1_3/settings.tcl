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
