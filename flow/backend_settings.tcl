# ----------------------------------------------------------------------------
# backend_settings.tcl : clock tree, routing and finishing settings
# ----------------------------------------------------------------------------

# ============================================================================
# Corners
# ============================================================================
# Capacitance of the extraction and of the estimates, scaled for the slow
# and fast corners as sign-off scales the kit's nominal rules. Resistance is
# kept at its nominal value.
set rc_scale(slow)          1.12
set rc_scale(typ)           1.00
set rc_scale(fast)          0.88

set rcx_rules               $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# ============================================================================
# Clock tree
# ============================================================================
# The kit's Liberty allows a fanout of 8, which binds the clock nets too.
set cts_buffers             {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer         sg13g2_buf_16
set cts_cluster_size        8
set cts_cluster_diameter    50
set cts_buffer_distance     100

# Registers farther than this from their leaf buffer get their own (um)
set cts_leaf_reach          150
set cts_leaf_buffer         sg13g2_buf_4

# A gated group that arrives earlier than the free registers by more than
# this is delayed at its gate (ns, slow corner)
set cts_gate_tolerance      0.06

# SRAM clock advance over the mean register arrival at the slow corner
set cts_sram_advance        0.70
set cts_sram_tolerance      0.06
set cts_delay_buffer        sg13g2_buf_2

# SRAM branch: buffer, repeater spacing and leaf offset into the band (um)
set cts_sram_buffer         sg13g2_buf_16
set cts_sram_spacing        300
set cts_sram_leaf_offset    12

# Timing repair after the tree
set repair_setup_margin     0.00
set repair_hold_margin      0.05
set repair_dont_use {
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
    sg13g2_decap_4 sg13g2_decap_8
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_2
}

# ============================================================================
# Routing
# ============================================================================
# Capacity held back from global routing, by layer. A crowded Metal2 slows
# the detailed router most.
set route_adjustment(Metal2) 0.65
set route_adjustment(Metal3) 0.50
set route_adjustment(Metal4) 0.15
set route_adjustment(Metal5) 0.15

set route_clock_min_layer   Metal3
set route_antenna_diode     sg13g2_antennanp
set route_antenna_rounds    5
set route_antenna_margin    10

# ============================================================================
# Finishing
# ============================================================================
# Plain fill only: the decap cells break Metal1 spacing in the kit's deck.
set finish_fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set finish_picture_width    1600
