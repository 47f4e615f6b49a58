# ----------------------------------------------------------------------------
# placement_maps.tcl : density, congestion and class slack at placement
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
}
set build_dir $::env(BUILD_DIR)
set map_dir   [expr {[info exists ::env(MAP_DIR)] ? $::env(MAP_DIR) : "$build_dir/maps"}]
file mkdir $map_dir
set_thread_count $::env(THREADS)

# ============================================================================
# Read
# ============================================================================
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners slow
read_liberty -corner slow $stdcell_slow_lib
foreach lib $sram_slow_libs {
    read_liberty -corner slow $lib
}
read_db $build_dir/3_place.odb
read_sdc constraints/func.sdc
source flow/wire_rc.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set map   [open $map_dir/maps.txt w]
proc say {line} {
    puts $line
    puts $::map $line
}

# ============================================================================
# Density by column
# ============================================================================
# Standard-cell area over the free rows of each column, in sixteen columns
# across the core and four strips of the band between the macro rows.
set columns 16
set core_lx [$core xMin]
set core_ux [$core xMax]
set column_width [expr {double($core_ux - $core_lx) / $columns}]

set band_ly [$core yMin]
set band_uy [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_ly [expr {max($band_ly, [$box yMax])}]
    } else {
        set band_uy [expr {min($band_uy, [$box yMin])}]
    }
}
set strips 4
set strip_height [expr {double($band_uy - $band_ly) / $strips}]

proc cell_bin {x y} {
    set column [expr {int(($x - $::core_lx) / $::column_width)}]
    set column [expr {max(0, min($::columns - 1, $column))}]
    set strip [expr {int(($y - $::band_ly) / $::strip_height)}]
    return [list $column $strip]
}

for {set column 0} {$column < $columns} {incr column} {
    set used($column) 0.0
    set free($column) 0.0
    for {set strip -1} {$strip <= $strips} {incr strip} {
        set strip_used($column,$strip) 0.0
        set strip_free($column,$strip) 0.0
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {$x + $column_width / 8.0}]} {
        set step [expr {min($column_width / 8.0, [$box xMax] - $x)}]
        lassign [cell_bin [expr {$x + $step / 2.0}] $y] column strip
        set strip [expr {max(-1, min($strips, $strip))}]
        set area [expr {$step * ([$box yMax] - [$box yMin])}]
        set free($column) [expr {$free($column) + $area}]
        set strip_free($column,$strip) [expr {$strip_free($column,$strip) + $area}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    lassign [cell_bin [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] column strip
    set strip [expr {max(-1, min($strips, $strip))}]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    set used($column) [expr {$used($column) + $area}]
    set strip_used($column,$strip) [expr {$strip_used($column,$strip) + $area}]
}

say "density by column, percent of free rows (column x from the core west edge in um)"
set header [format "%-14s" "column"]
for {set column 0} {$column < $columns} {incr column} {
    append header [format " %5.0f" [expr {$column * $column_width / $dbu}]]
}
say $header
set line [format "%-14s" "whole height"]
set peak 0.0
for {set column 0} {$column < $columns} {incr column} {
    set value [expr {$free($column) > 0 ? 100.0 * $used($column) / $free($column) : 0.0}]
    set peak [expr {max($peak, $value)}]
    append line [format " %5.1f" $value]
}
say $line
for {set strip $strips} {$strip >= -1} {incr strip -1} {
    set label [expr {$strip == $strips ? "north rows" : ($strip == -1 ? "south rows" : "band strip $strip")}]
    set line [format "%-14s" $label]
    for {set column 0} {$column < $columns} {incr column} {
        set area $strip_free($column,$strip)
        append line [format " %5s" [expr {$area > 0 ? [format %.1f [expr {100.0 * $strip_used($column,$strip) / $area}]] : "-"}]]
    }
    say $line
}
say [format "peak column %.1f %%" $peak]

# ============================================================================
# Slack by class
# ============================================================================
estimate_parasitics -placement
proc class_slack {label args} {
    set paths [find_timing_paths -path_delay max {*}$args -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no path for class $label"
    }
    say [format "slack %-26s %8.3f ns" $label [get_property [lindex $paths 0] slack]]
}
say ""
say "setup slack at slow on the placement estimate, ideal clocks"
class_slack "worst" 
class_slack "lane partial products" -to [get_pins -hierarchical *partial_*_reg*/D]
class_slack "beam_out_ready" -from [get_ports beam_out_ready]
class_slack "feed inputs" -from [get_ports feed_in_*]
class_slack "into SRAMs" -to [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
class_slack "out of SRAMs" -from [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
class_slack "weight read" -from [get_cells -filter "ref_name == $weight_master"]
class_slack "into weight SRAMs" -to [get_cells -filter "ref_name == $weight_master"]
class_slack "tree sum" -to [get_pins -hierarchical *addend*_reg*/D]
class_slack "weight delay to lanes" -to [get_pins -hierarchical *weight_?_held*_reg*/D]

# ============================================================================
# Trial global route
# ============================================================================
foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
set routed [catch {global_route -congestion_report_file $map_dir/congestion.rpt -verbose} message]
say ""
say [expr {$routed ? "trial global route overflows: $message" : "trial global route without overflow"}]

# Both heat maps carry their colour scale. The congestion map shows the
# trial route's usage over capacity of each tile in percent, all layers and
# directions, as OpenROAD's default type "Congestion"; red is full, and the
# macros read full since their obstructions leave little capacity.
set ::env(QT_QPA_PLATFORM) offscreen
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Type Congestion
save_image -width $finish_picture_width -display_option {{Heat Maps/Placement Density} true} $map_dir/density.png
save_image -width $finish_picture_width -display_option {{Heat Maps/Routing Congestion} true} $map_dir/congestion.png
close $map
