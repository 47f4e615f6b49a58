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

# Repair after the tree, at routing and in the ECO rounds of 1.0 keeps a
# margin, so that the closing round has little left to do. That round's
# repair stopped the stage (RSZ-0074) on a lane net of the first 1.4 run,
# when it had to take a dozen lane endpoints from +0.006 ns to its margin.
set repair_setup_margin          0.05

# ============================================================================
# Clock tree
# ============================================================================
# The output FIFO entries spread over up to 654 um in the lower band (at
# most 500 um in 1.2). At the 600 um of 1.2 five entry gates became root
# gates, and the feeder's end drove ten loads against the fanout limit of 8.
set tree_gate_span               700
