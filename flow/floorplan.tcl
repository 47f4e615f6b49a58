# ----------------------------------------------------------------------------
# floorplan.tcl : scan replacement, outline, macros, pins, power grid
# ----------------------------------------------------------------------------
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

# ============================================================================
# Read
# ============================================================================
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $stdcell_slow_lib
read_liberty -corner fast $stdcell_fast_lib
foreach lib $sram_slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $sram_fast_libs {
    read_liberty -corner fast $lib
}

read_verilog $build_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Scan replacement
# ============================================================================
# Runs ahead of the outline, which is sized on the scan flip-flops, and ahead
# of the power grid.
source flow/scan_replace.tcl

# ============================================================================
# Outline
# ============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set db            [ord::get_db]
set site          [[$db findMaster sg13g2_inv_1] getSite]
set site_width    [expr {double([$site getWidth]) / $dbu}]
set row_height    [expr {double([$site getHeight]) / $dbu}]

set weight_width  [expr {double([[$db findMaster $weight_master] getWidth]) / $dbu}]
set weight_height [expr {double([[$db findMaster $weight_master] getHeight]) / $dbu}]
set feed_width    [expr {double([[$db findMaster $feed_master] getWidth]) / $dbu}]
set feed_height   [expr {double([[$db findMaster $feed_master] getHeight]) / $dbu}]

# The outline is the one frozen with the RTL. A netlist that no longer fits
# it at the starting utilization stops the flow here.
lassign $floorplan_core_size core_width core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.2f %% of the netlist read, %.2f %% at RTL freeze" \
    [expr {100.0 * $utilization}] [expr {100.0 * $floorplan_utilization}]]
if {$utilization > $floorplan_utilization + $floorplan_utilization_window} {
    error [format "netlist does not fit the frozen outline: %.2f %% starting utilization, at most %.2f %%" \
        [expr {100.0 * $utilization}] [expr {100.0 * ($floorplan_utilization + $floorplan_utilization_window)}]]
}

set row_width [expr {2 * $weight_width + 2 * $feed_width + 2 * $floorplan_macro_gap + $floorplan_channel_min}]
if {$row_width > $core_width} {
    error [format "macro rows need %.2f um, the frozen core is %.2f um wide" $row_width $core_width]
}
foreach {size step} [list $core_width $site_width $core_height $row_height $floorplan_macro_gap $site_width] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "frozen core size $core_width x $core_height is off the site and row grid"
    }
}

lassign $floorplan_core_margin margin_x margin_y
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $margin_x}]
set die_uy  [expr {$core_uy + $margin_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

set core [$block getCoreArea]
if {[$core xMin] != round($core_lx * $dbu) || [$core yMin] != round($core_ly * $dbu) ||
    [$core xMax] != round($core_ux * $dbu) || [$core yMax] != round($core_uy * $dbu)} {
    error "core snapped off the planned outline"
}

# ============================================================================
# Tracks
# ============================================================================
lassign $track_pitch track_x track_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1

# ============================================================================
# Macro rows
# ============================================================================
proc instances_of {block master_name} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

set weight_insts [instances_of $block $weight_master]
set feed_insts   [instances_of $block $feed_master]
if {[llength $weight_insts] != 4 || [llength $feed_insts] != 4} {
    error "expected four $weight_master and four $feed_master, found [llength $weight_insts] and [llength $feed_insts]"
}
foreach index {0 1 2 3} {
    set macro(W$index) [lindex $weight_insts $index]
    set macro(F$index) [lindex $feed_insts $index]
}

# Each row is flush with its core edge, weights at the ends and feed banks
# beside the centre channel, each feed bank the macro gap away from its
# weight macro. The SRAM pins lie on the lower edge, so the north row stands
# upright and the south row is mirrored to face the band.
set channel_lx [expr {$core_lx + $weight_width + $floorplan_macro_gap + $feed_width}]
set channel_ux [expr {$core_ux - $weight_width - $floorplan_macro_gap - $feed_width}]

set column(W0) $core_lx
set column(F0) [expr {$core_lx + $weight_width + $floorplan_macro_gap}]
set column(F1) $channel_ux
set column(W1) [expr {$core_ux - $weight_width}]
set column(W2) $column(W0)
set column(F2) $column(F0)
set column(F3) $column(F1)
set column(W3) $column(W1)

foreach slot {W0 F0 F1 W1} {
    set height [expr {[string index $slot 0] eq "W" ? $weight_height : $feed_height}]
    place_macro -macro_name $macro($slot) -orientation $floorplan_north_orient -exact \
        -location [list $column($slot) [expr {$core_uy - $height}]]
}
foreach slot {W2 F2 F3 W3} {
    place_macro -macro_name $macro($slot) -orientation $floorplan_south_orient -exact \
        -location [list $column($slot) $core_ly]
}

foreach slot [lsort [array names macro]] {
    set inst [$block findInst $macro($slot)]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-3s %-40s %-3s %9.3f %9.3f" $slot $macro($slot) [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Keep-outs
lassign $floorplan_macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The channels carry the port wires between the macros, so they hold only a
# thin fill of cells.
set north_channel [list $channel_lx [expr {$core_uy - $feed_height}] $channel_ux $core_uy]
set south_channel [list $channel_lx $core_ly $channel_ux [expr {$core_ly + $feed_height}]]
create_blockage -region $north_channel -max_density $floorplan_channel_density
create_blockage -region $south_channel -max_density $floorplan_channel_density

# ============================================================================
# Pins
# ============================================================================
proc ports_matching {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

set north_pins [ports_matching $block feed_in_*]
set south_pins [ports_matching $block beam_out_*]
set west_pins  [concat \
    [ports_matching $block clk] [ports_matching $block rst_n] \
    [ports_matching $block scan_*]]

# The pin window is counted from the macro widths alone, without the gaps,
# since the pins are frozen with the outline. Each pin stands at least the
# inset less the gap from a feed macro.
set pin_lx [expr {$core_lx + $weight_width + $feed_width + $pin_channel_inset}]
set pin_ux [expr {$core_ux - $weight_width - $feed_width - $pin_channel_inset}]
set pin_ly [expr {$core_ly + $weight_height + $halo_y}]
set pin_uy [expr {$core_uy - $weight_height - $halo_y}]

set_io_pin_constraint -pin_names $north_pins -region top:$pin_lx-$pin_ux
set_io_pin_constraint -pin_names $south_pins -region bottom:$pin_lx-$pin_ux
set_io_pin_constraint -pin_names $west_pins  -region left:$pin_ly-$pin_uy
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_north_south

# ============================================================================
# Power grid
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 stripes, which are the supply pins of the block
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_top_width \
    -pitch $grid_top_pitch -offset $grid_top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the SRAM supply pins, which run upright on Metal4
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $grid_sram_width \
    -pitch $grid_sram_pitch -offset $grid_sram_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ============================================================================
# Report and checkpoint
# ============================================================================
set core_area [expr {$core_width * $core_height}]
set report [open $build_dir/reports/floorplan.rpt w]
foreach line [list \
    [format "standard cells      %12.1f um2" $cell_area] \
    [format "macros              %12.1f um2" $macro_area] \
    [format "die                 %9.2f x %7.2f um" $die_ux $die_uy] \
    [format "core                %9.2f x %7.2f um  (%.1f um2)" $core_width $core_height $core_area] \
    [format "aspect ratio        %12.2f" [expr {$core_width / $core_height}]] \
    [format "channel width       %12.2f um" [expr {$channel_ux - $channel_lx}]] \
    [format "starting utilization %11.2f %%" [expr {100.0 * $utilization}]] \
    [format "at RTL freeze        %11.2f %%" [expr {100.0 * $floorplan_utilization}]]] {
    puts $line
    puts $report $line
}
close $report

write_db $build_dir/2_floorplan.odb
