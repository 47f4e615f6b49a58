# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets on the placed block
# ----------------------------------------------------------------------------
set build_dir $::env(BUILD_DIR)
set settings  [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source $settings

# Targets of the specification
set target_utilization   53.0
set utilization_window    0.5
set target_aspect         4.5
set aspect_window         0.3
set channel_floor        80.0
set macro_gap_floor       1.80
set target_west_offset    0.0
set signal_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set chain_count           8

# A level with an outline of its own names its targets
if {[info exists ::env(FLOORPLAN_TARGETS)]} {
    source $::env(FLOORPLAN_TARGETS)
}

set failures 0
proc verdict {ok message} {
    if {$ok} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Settings
# ============================================================================
verdict [expr {abs(100.0 * $floorplan_utilization - $target_utilization) < 1e-6}] \
    "settings: starting utilization [expr {100.0 * $floorplan_utilization}] % is the target $target_utilization %"
lassign $floorplan_core_size core_width core_height
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_window}] \
    [format "settings: core aspect ratio %.2f within %.1f of %.1f" $aspect $aspect_window $target_aspect]
verdict [expr {$floorplan_channel_min >= $channel_floor}] \
    "settings: channel width $floorplan_channel_min um at least $channel_floor um"
# Abutting macros merge the Metal3 and n-well shapes drawn to their edges
# (kit rules M3.a and NW.b1), which sign-off, reading each SRAM as a black
# box, does not see.
verdict [expr {$floorplan_macro_gap >= $macro_gap_floor}] \
    [format "settings: macro gap %.2f um at least %.2f um" $floorplan_macro_gap $macro_gap_floor]
set west_offset [expr {[info exists floorplan_west_offset] ? $floorplan_west_offset : 0.0}]
if {[info exists floorplan_west_offset] || $target_west_offset != 0.0} {
    verdict [expr {abs($west_offset - $target_west_offset) < 1e-6}] \
        [format "settings: west offset %.2f um is the target %.2f um" $west_offset $target_west_offset]
}
verdict [expr {$floorplan_north_orient eq "R0" && $floorplan_south_orient eq "MX"}] \
    "settings: north row $floorplan_north_orient, south row $floorplan_south_orient (R0 and MX)"
verdict [expr {$pin_layer_north_south eq "Metal4" && $pin_layer_west eq "Metal3"}] \
    "settings: pin layers $pin_layer_north_south north and south, $pin_layer_west west"
verdict [expr {$route_min_layer in $signal_layers && $route_max_layer in $signal_layers}] \
    "settings: signal routing $route_min_layer to $route_max_layer within Metal1 to Metal5"

# ============================================================================
# Starting utilization, on the floorplan checkpoint
# ============================================================================
set floorplan_file $build_dir/2_floorplan.odb
set placed_file    $build_dir/3_place.odb
foreach file [list $floorplan_file $placed_file] {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]

set used_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used_area / ([microns [$core dx]] * [microns [$core dy]])}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_window}] \
    [format "floorplan: starting utilization %.2f %% within %.1f of %.1f %%" \
        $utilization $utilization_window $target_utilization]

# ============================================================================
# Placed checkpoint
# ============================================================================
read_db $placed_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_window}] \
    [format "outline: core %.2f x %.2f um, aspect ratio %.2f within %.1f of %.1f" \
        [microns [$core dx]] [microns [$core dy]] $aspect $aspect_window $target_aspect]

# ============================================================================
# Macro rows
# ============================================================================
set north {}
set south {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    set kind [expr {[$master getName] eq $weight_master ? "W" : ([$master getName] eq $feed_master ? "F" : "?")}]

    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend faults "off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    if {[$box yMax] == [$core yMax]} {
        set row north
        lappend north [list [$box xMin] $kind $inst]
        if {[$inst getOrient] ne "R0"} {
            lappend faults "north row but [$inst getOrient], not R0"
        }
    } elseif {[$box yMin] == [$core yMin]} {
        set row south
        lappend south [list [$box xMin] $kind $inst]
        if {[$inst getOrient] ne "MX"} {
            lappend faults "south row but [$inst getOrient], not MX"
        }
    } else {
        set row none
        lappend faults "flush with neither the north nor the south core edge"
    }
    verdict [expr {[llength $faults] == 0}] [format "macro %s %s row %s at (%.3f, %.3f)%s" \
        $name $row [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
        [expr {[llength $faults] ? ": [join $faults {, }]" : ""}]]
}
verdict [expr {[llength $macros] == 8}] "eight macros placed ([llength $macros])"

foreach row {north south} {
    set members [lsort -integer -index 0 [set $row]]
    set kinds [join [lmap member $members {lindex $member 1}] ""]
    verdict [expr {$kinds eq "WFFW"}] "$row row west to east is W F F W ($kinds)"
    if {[llength $members] != 4} continue

    set west_feed [[lindex $members 1 2] getBBox]
    set east_feed [[lindex $members 2 2] getBBox]
    set channel [microns [expr {[$east_feed xMin] - [$west_feed xMax]}]]
    verdict [expr {$channel >= $channel_floor}] \
        [format "%s channel %.2f um at least %.1f um" $row $channel $channel_floor]
    set channel_x($row) [list [$west_feed xMax] [$east_feed xMin]]

    set west_gap [microns [expr {[$west_feed xMin] - [[[lindex $members 0 2] getBBox] xMax]}]]
    set east_gap [microns [expr {[[[lindex $members 3 2] getBBox] xMin] - [$east_feed xMax]}]]
    verdict [expr {min($west_gap, $east_gap) >= $floorplan_macro_gap - 1e-6}] \
        [format "%s row weight to feed gaps %.2f and %.2f um at least %.2f um" \
            $row $west_gap $east_gap $floorplan_macro_gap]

    set west_macro($row) [lindex $members 0 2]
    set west_end [$west_macro($row) getBBox]
    set east_end [[lindex $members 3 2] getBBox]
    set west_lx  [expr {[$core xMin] + round($west_offset * $dbu)}]
    verdict [expr {[$west_end xMin] == $west_lx && [$east_end xMax] == [$core xMax]}] \
        [expr {$west_offset == 0.0 ? "$row row reaches both core ends" :
            [format "%s row starts %.2f um east of the core's west edge (%.2f um wanted) and ends at its east edge" \
                $row [microns [expr {[$west_end xMin] - [$core xMin]}]] $west_offset]}]
}

# Keep-outs
lassign $floorplan_macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            lappend intruders [$inst getName]
        }
    }
}
verdict [expr {[llength $intruders] == 0}] \
    "no cell inside a macro keep-out ([llength $intruders] found[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}])"

# ============================================================================
# West corridor
# ============================================================================
# Row indices from the core's south edge over a span of y
proc row_indices {ly uy} {
    global core row_height
    return [list [expr {($ly - [$core yMin]) / $row_height}] [expr {($uy - 1 - [$core yMin]) / $row_height}]]
}

if {$west_offset > 0.0} {
    set core_site NULL
    foreach row [$block getRows] {
        if {[[$row getSite] getClass] eq "CORE"} {
            set core_site [$row getSite]
            break
        }
    }
    if {$core_site eq "NULL"} {
        puts "FAIL  no row of core sites"
        exit 1
    }
    set row_height [$core_site getHeight]
    set site_width [$core_site getWidth]

    set offset_dbu  [expr {round($west_offset * $dbu)}]
    set corridor_ux [expr {[$core xMin] + $offset_dbu - $halo_x}]
    set corridor_width [microns [expr {$corridor_ux - [$core xMin]}]]
    verdict [expr {$offset_dbu % $site_width == 0}] \
        [format "west offset %.2f um on the site grid (%.2f sites of %.2f um)" \
            $west_offset [expr {double($offset_dbu) / $site_width}] [microns $site_width]]

    # Rows that start at the core's west edge, by index, with their east end
    set corridor_rows [dict create]
    foreach row [$block getRows] {
        if {[[$row getSite] getClass] ne "CORE"} continue
        set box [$row getBBox]
        if {[$box xMin] != [$core xMin] || ([$box yMin] - [$core yMin]) % $row_height != 0} continue
        dict set corridor_rows [expr {([$box yMin] - [$core yMin]) / $row_height}] [$box xMax]
    }

    foreach row {north south} {
        if {![info exists west_macro($row)]} {
            verdict 0 "$row corridor: no west macro in the row"
            continue
        }
        set box [$west_macro($row) getBBox]
        set keep_lx [expr {[$box xMin] - $halo_x}]
        lassign [row_indices [$box yMin] [$box yMax]] first last
        set missing {}
        set overrun {}
        set narrowest {}
        for {set index $first} {$index <= $last} {incr index} {
            if {![dict exists $corridor_rows $index]} {
                lappend missing $index
                continue
            }
            set row_ux [dict get $corridor_rows $index]
            if {$row_ux > $keep_lx} {
                lappend overrun $index
            }
            if {$narrowest eq "" || $row_ux < $narrowest} {
                set narrowest $row_ux
            }
        }
        set width [expr {$narrowest eq "" ? 0.0 : [microns [expr {$narrowest - [$core xMin]}]]}]
        set faults {}
        if {[llength $missing]} {
            lappend faults "rows missing: [llength $missing] ([lrange $missing 0 4])"
        }
        if {[llength $overrun]} {
            lappend faults "rows into the keep-out: [llength $overrun] ([lrange $overrun 0 4])"
        }
        if {$width < $corridor_width - 1e-6} {
            lappend faults "narrower than the target"
        }
        verdict [expr {[llength $faults] == 0}] \
            [format "%s corridor beside %s: rows %d to %d, %.2f um at the narrowest, at least %.2f um%s" \
                $row [$west_macro($row) getName] $first $last $width $corridor_width \
                [expr {[llength $faults] ? ": [join $faults {, }]" : ""}]]
    }

    set blocking {}
    foreach macro $macros {
        if {[[$macro getBBox] xMin] - $halo_x < $corridor_ux} {
            lappend blocking [$macro getName]
        }
    }
    verdict [expr {[llength $blocking] == 0}] \
        "no macro or keep-out in the corridor ([llength $blocking] found[expr {[llength $blocking] ? ": $blocking" : ""}])"
}

# ============================================================================
# Pins
# ============================================================================
proc pin_side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

# West pins within the band between the weight macros' keep-outs
set weight_height [[[ord::get_db] findMaster $weight_master] getHeight]
set west_ly [expr {[$core yMin] + $weight_height + $halo_y}]
set west_uy [expr {[$core yMax] - $weight_height - $halo_y}]

set pin_count 0
set corridor_pins 0
set unplaceable {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        verdict 0 "pin $name has no shape"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set side  [pin_side $bterm]

    if {[string match feed_in_* $name]} {
        set want_side north
        set want_layer Metal4
    } elseif {[string match beam_out_* $name]} {
        set want_side south
        set want_layer Metal4
    } else {
        set want_side west
        set want_layer Metal3
    }
    set ok [expr {$side eq $want_side && $layer eq $want_layer}]
    if {$ok && $want_side eq "west"} {
        set ok [expr {[$shape yMin] >= $west_ly && [$shape yMax] <= $west_uy}]
    }

    # Above or below the band, a west pin must face corridor rows
    if {!$ok && $want_side eq "west" && $side eq "west" && $layer eq $want_layer && $west_offset > 0.0 &&
        [$shape yMin] >= [$core yMin] && [$shape yMax] <= [$core yMax]} {
        lassign [row_indices [$shape yMin] [$shape yMax]] first last
        set ok 1
        for {set index $first} {$index <= $last} {incr index} {
            if {![dict exists $corridor_rows $index] || [dict get $corridor_rows $index] < $corridor_ux} {
                set ok 0
            }
        }
        incr corridor_pins $ok
    }
    if {$ok && $want_side in {north south}} {
        if {![info exists channel_x($want_side)]} {
            lappend unplaceable $name
            continue
        }
        lassign $channel_x($want_side) channel_lx channel_ux
        set ok [expr {[$shape xMin] >= $channel_lx && [$shape xMax] <= $channel_ux}]
    }
    if {!$ok} {
        set within [expr {$want_side ne "west" ? "the channel" : ($west_offset > 0.0 ? "the band or facing the corridor" : "the band")}]
        verdict 0 "pin $name on $side $layer, wanted $want_side $want_layer within $within"
    }
}
if {[llength $unplaceable]} {
    verdict 0 "[llength $unplaceable] pins face a macro row without a channel"
}
verdict 1 "$pin_count signal pins checked for side, layer, channel and band"
if {$west_offset > 0.0} {
    verdict 1 "$corridor_pins west pins above or below the band face the corridor"
}

# ============================================================================
# Layers
# ============================================================================
set max_signal [[$tech findLayer Metal5] getRoutingLevel]
set high_wires {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $max_signal} {
                    lappend high_wires [$net getName]
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_signal} {
            lappend high_wires [$net getName]
            break
        }
    }
}
verdict [expr {[llength $high_wires] == 0}] \
    "signal pins and wires on Metal1 to Metal5 ([llength [lsort -unique $high_wires]] nets above)"

set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
verdict [expr {$top_metal2 == 0}] "no supply shape on TopMetal2 ($top_metal2 found)"

# ============================================================================
# Scan chains
# ============================================================================
# Sinks of a net, looking through buffers
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                set found [concat $found [sinks $next]]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

proc find_port {block name index} {
    foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
        set bterm [$block findBTerm $candidate]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chained 0
set complete 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port  [find_port $block scan_in $chain]
    set out_port [find_port $block scan_out $chain]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        verdict 0 "chain $chain: port scan_in\[$chain\] or scan_out\[$chain\] missing"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set state broken
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next_net NULL
        foreach sink [sinks $net] {
            if {$sink eq $out_port} {
                set state complete
                break
            }
            if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SCD"} {
                set next_net [[[$sink getInst] findITerm Q] getNet]
                incr length
                break
            }
        }
        if {$state eq "complete"} break
        set net $next_net
    }
    verdict [expr {$state eq "complete" && $length > 0}] \
        "chain $chain: scan_in\[$chain\] to scan_out\[$chain\] through $length scan flip-flops"
    if {$state eq "complete"} {
        incr complete
        incr chained $length
    }
}
verdict [expr {$complete == $chain_count}] "$complete of $chain_count scan chains stitched"
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flip-flops on a chain"

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
