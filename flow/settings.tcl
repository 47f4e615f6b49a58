# ----------------------------------------------------------------------------
# settings.tcl : flow settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================
set design_name      chukar_bfn
set kit_root         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set tech_lef         $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef      $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Standard-cell timing is the OpenROAD platform's Liberty of the kit's cells,
# the revision that sign-off times with. The kit's later revision differs in
# delay and pin capacitance.
set stdcell_lib_root $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set stdcell_slow_lib $stdcell_lib_root/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_typ_lib  $stdcell_lib_root/sg13g2_stdcell_typ_1p20V_25C.lib
set stdcell_fast_lib $stdcell_lib_root/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAM masters: weight list (single port) and feed buffer (two port)
set weight_master    RM_IHPSG13_1P_256x64_c2_bm_bist
set feed_master      RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_masters     [list $weight_master $feed_master]

set sram_lefs        {}
set sram_slow_libs   {}
set sram_fast_libs   {}
foreach master $sram_masters {
    lappend sram_lefs      $kit_root/sg13g2_sram/lef/$master.lef
    lappend sram_slow_libs $kit_root/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend sram_fast_libs $kit_root/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

set site_name        CoreSite

# ============================================================================
# Synthesis
# ============================================================================
# ABC delay target for the logic of one stage: the 7.27 ns period less about
# 1.35 ns of clock to Q, setup, uncertainty and derate.
set synth_abc_delay_ps   5900
set synth_driver_cell    sg13g2_buf_4
set synth_load_ff        15

# Cells kept out of mapped logic
set synth_dont_use {
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
    sg13g2_decap_4 sg13g2_decap_8
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_2
}

# ============================================================================
# Floorplan
# ============================================================================
# Outline fixed at RTL freeze (core width and height in um). Starting
# utilization counts standard cells and macros over the core, on the
# scan-replaced netlist before any repair, and the stage refuses a netlist
# that reads more than the window above it.
set floorplan_core_size          {3181.44 706.86}
set floorplan_utilization        0.530
set floorplan_utilization_window 0.005
set floorplan_channel_min        80.0

# Die margin around the core (x, y), on the site and row grid
set floorplan_core_margin   {4.80 3.78}

# Macro rows, west to east (W weight, F feed)
set floorplan_north_row     {W0 F0 channel F1 W1}
set floorplan_south_row     {W2 F2 channel F3 W3}
set floorplan_north_orient  R0
set floorplan_south_orient  MX

# Keep-out around each macro, as rows cut back (x, y)
set floorplan_macro_halo    {2.40 3.78}

# Space between the weight and feed macros of a row, on the site grid. Both
# macros draw Metal3 and n-well to their side edges, and where two of them
# abut, the merged Metal3 breaks the kit's rule M3.a (minimum width). The
# space is more than the widest spacing rule of the shapes at those edges,
# NW.b1 (1.80 um between n-wells).
set floorplan_macro_gap     1.92

# Channel fill: placement density cap in percent inside each channel
set floorplan_channel_density 30

# Pins
set pin_layer_north_south   Metal4
set pin_layer_west          Metal3
set pin_channel_inset       10.0

# Tracks (x pitch, y pitch) for Metal1 to Metal5, on the cell grid
set track_pitch             {0.48 0.42}

# Power grid
set grid_rail_width         0.44
set grid_top_width          3.20
set grid_top_pitch          50.40
set grid_top_offset         12.60
set grid_sram_width         3.00
set grid_sram_pitch         14.00
set grid_sram_offset        4.00

# ============================================================================
# Placement
# ============================================================================
set place_density           0.50
set place_capture_rows      2
set place_slew_margin       10
set place_cap_margin        10

# Tie sharing: loads per tie (the Liberty fanout limit) and the farthest load
# from its tie in um, Manhattan. After global placement a flip-flop without a
# reset has seven others within a median of 30 um, so a tie can reach eight.
set place_tie_loads         8
set place_tie_distance      30.0

# Scan enable tree
# Trunk taps stand about one pitch apart along the band (um), so that each
# column holds about 400 loads, two levels of eight under its tap. Other
# buffers are the first in the list whose limit covers their load (pF),
# about a sixth of the cell's own limit.
set scan_enable_tap_pitch    400.0
set scan_enable_fanout       8
set scan_enable_trunk_cell   sg13g2_buf_16
set scan_enable_drive {
    sg13g2_buf_2   0.10
    sg13g2_buf_4   0.20
    sg13g2_buf_8   0.40
    sg13g2_buf_16  0.80
}

# Setup margin of the shift mode repair at placement (ns). The scan enable
# paths lost about 1.5 ns from placement to the extracted routed layout, to
# the early SRAM clock, the clock tree and the wires.
set scan_enable_setup_margin 3.0

set place_spare_sites       12
set place_spare_cells {
    sg13g2_nand2_2
    sg13g2_nor2_2
    sg13g2_inv_2
    sg13g2_mux2_1
    sg13g2_a21oi_1
    sg13g2_o21ai_1
    sg13g2_buf_4
    sg13g2_dfrbpq_1
}

# ============================================================================
# Routing
# ============================================================================
set route_min_layer         Metal2
set route_max_layer         Metal5
