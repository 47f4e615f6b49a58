# ----------------------------------------------------------------------------
# floorplan.tcl : revision 1.4 pins and placement regions
# ----------------------------------------------------------------------------
# Runs after the shared floorplan stage, on the design in memory.

# ============================================================================
# Pins
# ============================================================================
# The neighbours connect to the pins of release 1.0, so every pin is set from
# its abstract. North pins move down with the edge. West pins keep their
# order: those in the north part of the band keep their distance to its
# north end, the others their distance to the band's centre line.
proc reference_pins {lef} {
    set input [open $lef r]
    set lines [split [read $input] "\n"]
    close $input
    set width ""
    set pins [dict create]
    set name ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE {
                set width  [lindex $words 1]
                set height [lindex $words 3]
            }
            PIN {
                set name [lindex $words 1]
                set layer ""
                set supply 0
            }
            USE {
                if {$name ne "" && [lindex $words 1] in {POWER GROUND}} {
                    set supply 1
                }
            }
            LAYER {
                if {$name ne ""} {
                    set layer [lindex $words 1]
                }
            }
            RECT {
                if {$name ne "" && !$supply && ![dict exists $pins $name]} {
                    dict set pins $name [list $layer {*}[lrange $words 1 4]]
                }
            }
            END {
                if {[lindex $words 1] eq $name} {
                    set name ""
                }
            }
        }
    }
    if {$width eq ""} {
        error "no SIZE in $lef"
    }
    return [list $width $height $pins]
}

lassign [reference_pins $level_pin_reference] reference_width reference_height reference
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
if {abs($die_width - $reference_width) > 1e-6} {
    error "die is $die_width um wide, the reference abstract $reference_width um"
}
set drop [expr {$reference_height - $die_height}]

set reference_band_ly [expr {$core_ly + $weight_height + $halo_y}]
set reference_band_uy [expr {$reference_height - $margin_y - $weight_height - $halo_y}]
set reference_middle  [expr {($reference_band_ly + $reference_band_uy) / 2.0}]
set reference_quarter [expr {($reference_band_uy - $reference_band_ly) / 4.0}]

set moved_x 0
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $reference $name]} {
        error "port $name is not in $level_pin_reference"
    }
    lassign [dict get $reference $name] layer_name lx ly ux uy
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$ly > $reference_height - 1.0} {
        set ly [expr {$ly - $drop}]
        set uy [expr {$uy - $drop}]
    } elseif {$lx < 1.0 && $ly > $reference_middle + $reference_quarter} {
        set ly [expr {$ly - $drop}]
        set uy [expr {$uy - $drop}]
    } elseif {$lx < 1.0} {
        set ly [expr {$ly - $drop / 2.0}]
        set uy [expr {$uy - $drop / 2.0}]
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "port $name has [llength $bpins] pins"
    }
    set bpin [lindex $bpins 0]
    set boxes [$bpin getBoxes]
    set old [lindex $boxes 0]
    if {[$old xMin] != round($lx * $dbu)} {
        incr moved_x
    }
    foreach box $boxes {
        odb::dbBox_destroy $box
    }
    odb::dbBox_create $bpin $layer [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
    $bpin setPlacementStatus FIRM
    incr pin_count
}
puts "pins set from $level_pin_reference: $pin_count, $moved_x of them off the placer's x"

# ============================================================================
# Lane regions
# ============================================================================
# A lane is its registers and the logic cone that ends at them and at no
# other lane's. Each lane named in the settings is held to its region (x
# range in um, over the band less a margin at each macro row), which keeps
# its multipliers compact and keeps other logic out. The regions span the
# band between the feed macros, the lower of the two.
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {df|slgcp|lgcp} [$master getName]]}]
}

proc lane_cells {block lane} {
    set prefix "g_lane\\\[$lane\\\].multiply_lane."
    set registers {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [sequential $inst]} {
            lappend registers $inst
        }
    }
    set cone [dict create]
    set todo $registers
    while {[llength $todo]} {
        set inst [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B GATE}} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[sequential $source] || [dict exists $cone [$source getName]]} continue
                dict set cone [$source getName] $source
                lappend todo $source
            }
        }
    }
    return [list $registers [dict values $cone]]
}

set region_report {}
if {[llength $level_lane_regions]} {
    set band_ly [expr {$core_ly + $feed_height + $halo_y + $level_region_margin}]
    set band_uy [expr {$core_uy - $feed_height - $halo_y - $level_region_margin}]
    foreach lane {0 1 2 3} {
        lassign [lane_cells $block $lane] registers cone($lane)
        set members($lane) $registers
        foreach inst $cone($lane) {
            lappend owners([$inst getName]) $lane
        }
    }
    dict for {lane range} $level_lane_regions {
        lassign $range region_lx region_ux
        set region [odb::dbRegion_create $block lane_$lane]
        odb::dbBox_create $region [expr {round($region_lx * $dbu)}] [expr {round($band_ly * $dbu)}] \
            [expr {round($region_ux * $dbu)}] [expr {round($band_uy * $dbu)}]
        set group [odb::dbGroup_create $region lane_$lane]
        set count 0
        set area 0.0
        foreach inst [concat $members($lane) $cone($lane)] {
            if {$inst ni $members($lane) && [llength $owners([$inst getName])] > 1} continue
            $group addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
        set region_area [expr {($region_ux - $region_lx) * ($band_uy - $band_ly)}]
        lappend region_report [format "lane %d region x %7.1f to %7.1f, y %6.1f to %6.1f: %5d cells, %6.0f um2, %.1f %%" \
            $lane $region_lx $region_ux $band_ly $band_uy $count $area [expr {100.0 * $area / $region_area}]]
        puts [lindex $region_report end]
    }
}

# Partial blockages between the lanes and the tree (x range, percent)
foreach blockage $level_partial_blockages {
    lassign $blockage blockage_lx blockage_ux density
    create_blockage -region [list $blockage_lx $core_ly $blockage_ux $core_uy] -max_density $density
    lappend region_report [format "blockage x %7.1f to %7.1f at %d %%" $blockage_lx $blockage_ux $density]
}

# ============================================================================
# Report and checkpoint
# ============================================================================
set report [open $build_dir/reports/floorplan.rpt a]
puts $report [format "pins from abstract  %12d  (%d moved in x)" $pin_count $moved_x]
foreach line $region_report {
    puts $report $line
}
close $report

write_db $build_dir/2_floorplan.odb
