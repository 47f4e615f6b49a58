# ----------------------------------------------------------------------------
# settings.tcl : derivative W512 settings over the shared ones
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================
# Weight lists of 512 words. Read over every shared settings file, so the
# lists are made again only where the kit settings are present.
set weight_master    RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists feed_master]} {
    set sram_masters   [list $weight_master $feed_master]
    set sram_lefs      {}
    set sram_slow_libs {}
    set sram_fast_libs {}
    foreach master $sram_masters {
        lappend sram_lefs      $kit_root/sg13g2_sram/lef/$master.lef
        lappend sram_slow_libs $kit_root/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
        lappend sram_fast_libs $kit_root/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    }
}

# ============================================================================
# Floorplan
# ============================================================================
# Outline of release 1.0. The taller weight macros raise the starting
# utilization to 63.1 %.
set floorplan_utilization        0.631

# The west half of both macro rows moves east by 50 sites, which leaves a
# corridor of rows between the west edge and W0 and W2 for the clock and
# scan input wires at y = 580 to 588 um.
set floorplan_west_offset        24.00

# Every pin keeps its 1.0 shape
set level_pin_reference          views/chukar_bfn.lef
