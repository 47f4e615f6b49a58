# ----------------------------------------------------------------------------
# settings.tcl : revision 1.4 settings over the shared ones
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================
# Same length, 165 rows: the 1.2 netlist at 60 % starting utilization
set floorplan_core_size          {3181.44 623.70}
set floorplan_utilization        0.600

# Pins keep the x positions of the release 1.0 abstract
set level_pin_reference          views/chukar_bfn.lef

# Lane regions (lane and x range in um) over the band less a margin at each
# macro row, and partial blockages (x range in um and density in percent)
set level_lane_regions           {}
set level_region_margin          20.0
set level_partial_blockages      {}
