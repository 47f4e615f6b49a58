# ----------------------------------------------------------------------------
# clock_settings.tcl : clock distribution settings of revision 1.2
# ----------------------------------------------------------------------------

# ============================================================================
# Trunk
# ============================================================================
# The band is cut into equal columns along x. A binary tree of equal arms
# runs from the band centre to one tap point in the middle of each column.
# Trunk nets keep the default width and spacing: after an ECO round the
# detailed router cannot reload wires of a non-default rule (DRT-0206).
set tree_columns            8
set tree_feeder_cell        sg13g2_buf_16
set tree_feeder_spacing     900
set tree_top_cell           sg13g2_buf_16
set tree_node_cell          sg13g2_buf_8
set tree_node_spacing       900

# A trunk, tap or branch buffer whose estimated load exceeds this is given
# the stronger cell (pF). The estimate reads trunk nets about 40 % below the
# extraction, which adds the coupling of the routed wires.
set tree_strong_cell        sg13g2_buf_16
set tree_strong_load        0.12

# ============================================================================
# Groups
# ============================================================================
# A clock gate whose registers span more than this in x drives a trunk of
# its own from the band centre; a narrower one sits in its column (um).
set tree_gate_span          600

# The free registers pass this cell where a gated group passes its gate
set tree_free_root_cell     sg13g2_buf_2

# ============================================================================
# Column levels
# ============================================================================
# Below each tap: branch buffers, then leaf buffers of eight registers
set tree_levels             2
set tree_fanout             8
set tree_tap_cell           sg13g2_buf_8
set tree_branch_cell        sg13g2_buf_8
set tree_leaf_cell          sg13g2_buf_4
set tree_gate_buffer_cell   sg13g2_buf_8

# Widest leaf and branch cluster, width plus height (um)
set tree_leaf_span          200
set tree_branch_span        400

# ============================================================================
# SRAM branch
# ============================================================================
# The SRAM clock pins branch off ahead of the last feeder stage, with fewer
# and stronger stages than the registers, so that they lead by the advance
# without a delay chain.
set tree_sram_cell          sg13g2_buf_16
set tree_sram_leaf_cell     sg13g2_buf_8
set tree_sram_leaf_offset   12

# Advance over the mean register arrival at the slow corner, and the window
# that the stage accepts (ns)
set tree_sram_advance       0.70
set tree_sram_tolerance     0.06

# ============================================================================
# Closing round
# ============================================================================
# A last ECO round repairs setup to this margin on the extracted block (ns),
# where the 1.0 rounds stop at zero. The functional setup target is 0.108 ns.
set close_setup_margin      0.15

# Bound on the spread from the earliest to the latest register arrival at
# slow, and the margin that the closing round keeps below it (ns)
set close_arrival_spread    0.40
set close_arrival_guard     0.02
