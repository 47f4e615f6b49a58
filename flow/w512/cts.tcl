# ----------------------------------------------------------------------------
# cts.tcl : derivative W512 clock tree, the 1.2 script
# ----------------------------------------------------------------------------
# The level's wrapper reads W512's settings over each shared settings file.
# For the tree it reads the level's clock settings instead, which read the
# level's settings first. Only this stage reads them, so a change to the
# tree rebuilds from the tree and leaves synthesis and placement as they are.
set level_settings flow/w512/clock_settings.tcl
source flow/r1_2/cts.tcl
