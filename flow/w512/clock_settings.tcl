# ----------------------------------------------------------------------------
# clock_settings.tcl : derivative W512 clock tree settings
# ----------------------------------------------------------------------------
# Read over flow/r1_2/clock_settings.tcl at the tree stage alone
source flow/w512/settings.tcl

# ============================================================================
# Column levels
# ============================================================================
# Leaf clusters may span 300 um (width plus height) and branch clusters
# 600 um, against 200 and 400 um in 1.2. At the 1.2 spans the registers of
# the W512 placement stood too far apart for eight to a cluster, so a leaf
# of the free and lane groups drove six registers on average and a branch
# five leaves, and every extra buffer draws its own internal power. At these
# spans a leaf drives seven registers and a branch six leaves on average,
# and the tree has 615 buffers where it had 840.
set tree_leaf_span          300
set tree_branch_span        600

# ============================================================================
# Feeder
# ============================================================================
# The feeder runs about 1,810 um from the pin to the band centre, down the
# corridor and east, and at a spacing of 1,000 um it takes one repeater, not
# two. With the wider leaves a FIFO entry or status counter gate needs one
# level below it, not two, and hangs from a higher trunk level, so its
# registers arrive about 0.05 ns later and the mean register arrival
# 0.014 ns later. The feeder stage that goes takes 0.065 ns from every
# register and SRAM arrival alike, which brings the mean back towards 1.2's.
set tree_feeder_spacing     1000

# ============================================================================
# SRAM branch
# ============================================================================
# With the later register mean the advance read 0.766 ns at the tree stage,
# outside its window. A weaker leaf beside each SRAM delays the SRAM pins by
# about 0.025 ns and brings the advance back to 0.74 ns.
set tree_sram_leaf_cell     sg13g2_buf_4
