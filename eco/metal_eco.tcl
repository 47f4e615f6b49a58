# ----------------------------------------------------------------------------
# metal_eco.tcl : revision 1.1 status bits on the spare cells
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $::env(BUILD_DIR)
set eco_dir   $::env(ECO_DIR)
set source    $::env(ECO_SOURCE)
set target    $::env(ECO_TARGET)
file mkdir $eco_dir/reports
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

read_db $build_dir/$source.odb

source flow/corner_rc.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# Nets of release 1.0 that the change taps, found by their function
source $eco_dir/taps.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Snapshot
# ============================================================================
# Pins of every net, to find the nets that the change touches. Only those
# lose their wires. Masters and places of every instance, to show that no
# base layer changes.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    return [lsort $pins]
}

proc base_signature {block} {
    set cells {}
    foreach inst [$block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $cells]
}

array set before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set before([$net getName]) [net_signature $net]
}
set base_before [base_signature $block]

# Spare pins without a net, which release 1.0 routed over
array set open_before {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            set open_before([$inst getName]/[[$iterm getMTerm] getName]) 1
        }
    }
}

# The global router follows every change from here on.
global_route -start_incremental

# ============================================================================
# Queries
# ============================================================================
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [location [$iterm getInst]] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A spare is free while every input but its clock sits on a tie cell.
proc spare_free {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set source [driver $net]
        if {$source eq "NULL" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# The spare groups, each a set of cells named spare_GROUP_MASTER
proc spare_group {inst} {
    return [lindex [split [$inst getName] _] 1]
}

proc use_spare {inst} {
    lappend ::spares_used $inst
    $inst setDoNotTouch 0
}

# Free spares of the given masters, all from the one group nearest to the
# point that has each of them free, so that a small cluster of logic stays
# in one place.
proc take_cluster {masters point} {
    set groups {}
    foreach inst [$::block getInsts] {
        if {![spare_free $inst]} continue
        dict lappend groups [spare_group $inst] $inst
    }
    set best {}
    set best_distance 1e9
    dict for {group insts} $groups {
        set found {}
        foreach master $masters {
            foreach inst $insts {
                if {[[$inst getMaster] getName] eq $master && $inst ni [dict values $found]} {
                    dict set found $master $inst
                    break
                }
            }
        }
        if {[dict size $found] != [llength $masters]} continue
        set gap [distance [location [lindex [dict values $found] 0]] $point]
        if {$gap < $best_distance} {
            set best $found
            set best_distance $gap
        }
    }
    if {$best eq {}} {
        error "metal ECO: no spare group has $masters free"
    }
    dict for {master inst} $best {
        use_spare $inst
        puts [format "ECO: %-28s %-16s at %7.1f %7.1f, %6.1f um from the anchor" \
            [$inst getName] $master {*}[location $inst] $best_distance]
    }
    return [dict values $best]
}

# Of the nets that carry a tap's function and can take one more load under
# the Liberty fanout limit, the one with a pin nearest to the point. Hold
# delay cells are passed over, because they are slow.
set eco_max_fanout 8

proc tap {name point} {
    set best NULL
    set best_distance 1e9
    foreach net_name $::eco_taps($name) {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            # Bus bits are escaped in the database
            set net [$::block findNet [string map {[ \\[ ] \\]} $net_name]]
        }
        if {$net eq "NULL"} {
            error "metal ECO: tap $name names $net_name, which the database lacks"
        }
        if {[llength [loads $net]] >= $::eco_max_fanout} continue
        set source [driver $net]
        if {$source ne "NULL" && [string match sg13g2_dlygate* [[[$source getInst] getMaster] getName]]} continue
        foreach iterm [$net getITerms] {
            set gap [distance [location [$iterm getInst]] $point]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    if {$best eq "NULL"} {
        error "metal ECO: no net for tap $name"
    }
    puts [format "ECO: tap %-20s %-32s %6.1f um from the anchor" $name [$best getName] $best_distance]
    return $best
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::eco_nets $net
    return $net
}
set eco_nets {}

set spares_used {}

# The tie-high cell nearest to a point, for a constant input
proc tie_high {point} {
    set best NULL
    set best_distance 1e9
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
        set gap [distance [location $inst] $point]
        if {$gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    return [[$best findITerm L_HI] getNet]
}

# ============================================================================
# Error summary
# ============================================================================
# error_seen next = event | (error_seen & !snapshot), with the event of
# either counter taken as the toggle of bit 0 of that counter, the XOR of
# the bit's next state and output. The event nets themselves start the
# counters' increment chains, which are the slowest paths of the ingest, and
# the wire to a spare cell slowed them by up to 0.17 ns.
set anchor [location [[driver [tap snapshot_n {0 0}]] getInst]]
lassign [take_cluster {sg13g2_dfrbpq_1 sg13g2_a21oi_1 sg13g2_inv_2} $anchor] seen_flop seen_hold seen_inv

set error_seen      [new_net eco_error_seen]
set error_seen_next [new_net eco_error_seen_next]
set error_kept_n    [new_net eco_error_kept_n]
set error_event     [new_net eco_error_event]

connect $seen_flop D       $error_seen_next
connect $seen_flop RESET_B [tap reset_n $anchor]
connect $seen_flop Q       $error_seen
connect $seen_hold A1      $error_seen
connect $seen_hold A2      [tap snapshot_n $anchor]
connect $seen_hold B1      $error_event
connect $seen_hold Y       $error_kept_n
connect $seen_inv  A       $error_kept_n
connect $seen_inv  Y       $error_seen_next

# Event: XNOR of the malformed-packet bit as NAND2 and OAI21, XOR of the
# dropped-frame bit as NOR2 and AOI21, and their OR as a multiplexer.
set anchor [location [[driver [tap malformed_count_next {0 0}]] getInst]]
lassign [take_cluster {sg13g2_nand2_2 sg13g2_o21ai_1 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_mux2_1} $anchor] \
    malformed_nand malformed_xnor dropped_nor dropped_xor event_mux
set point [location $event_mux]

set malformed_both [new_net eco_malformed_both_n]
set malformed_n    [new_net eco_malformed_event_n]
set dropped_none   [new_net eco_dropped_none]
set dropped        [new_net eco_dropped_event]

set count      [tap malformed_count $point]
set count_next [tap malformed_count_next $point]
connect $malformed_nand A  $count
connect $malformed_nand B  $count_next
connect $malformed_nand Y  $malformed_both
connect $malformed_xnor A1 $count
connect $malformed_xnor A2 $count_next
connect $malformed_xnor B1 $malformed_both
connect $malformed_xnor Y  $malformed_n

set count      [tap dropped_count $point]
set count_next [tap dropped_count_next $point]
connect $dropped_nor A  $count
connect $dropped_nor B  $count_next
connect $dropped_nor Y  $dropped_none
connect $dropped_xor A1 $count
connect $dropped_xor A2 $count_next
connect $dropped_xor B1 $dropped_none
connect $dropped_xor Y  $dropped

connect $event_mux S  $malformed_n
connect $event_mux A0 [tie_high $point]
connect $event_mux A1 $dropped
connect $event_mux X  $error_event

# ============================================================================
# Revision code
# ============================================================================
# Status word bit 5 is forced high in beat 4, ahead of the select between
# the status word and the beam samples. The inverted beat bit leaves room
# under the fanout limit for bit 10.
set word_net [tap status_word_5 {0 0}]
set word_loads [loads $word_net]
set anchor [centre $word_loads]

lassign [take_cluster {sg13g2_mux2_1} $anchor] word5_mux
set status_word_5 [new_net eco_status_word_5]

foreach iterm $word_loads {
    $iterm disconnect
    $iterm connect $status_word_5
}
connect $word5_mux A0 [tie_high [location $word5_mux]]
connect $word5_mux A1 $word_net
connect $word5_mux S  [tap status_beat_4_n $anchor]
connect $word5_mux X  $status_word_5

# ============================================================================
# Error summary snapshot and status word bit 10
# ============================================================================
# status_error is sampled with the counters, on the free-running clock with
# a hold multiplexer, and enters bit 10 of beat 4 as bit 5 does.
set word_net [tap status_word_10 {0 0}]
set word_loads [loads $word_net]
set anchor [centre $word_loads]

lassign [take_cluster {sg13g2_dfrbpq_1 sg13g2_mux2_1} $anchor] status_flop status_mux
lassign [take_cluster {sg13g2_a21oi_1 sg13g2_inv_2} $anchor] word10_gate word10_inv

set status_error      [new_net eco_status_error]
set status_error_next [new_net eco_status_error_next]
set status_word_10_n  [new_net eco_status_word_10_n]
set status_word_10    [new_net eco_status_word_10]

foreach iterm $word_loads {
    $iterm disconnect
    $iterm connect $status_word_10
}

# Release 1.0 selects bit 10 with !beat[2] as well, since the bit was zero
# in beat 4. That select pin moves to the plain status load.
set low_selects 0
foreach iterm $word_loads {
    foreach pin [[$iterm getInst] getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![$pin isInputSignal]} continue
        set name [string map {\\ {}} [$net getName]]
        if {$name ni $eco_taps(status_load_low)} continue
        $pin disconnect
        $pin connect [tap status_load [location [$pin getInst]]]
        incr low_selects
    }
}
if {$low_selects != 1} {
    error "metal ECO: $low_selects select pins of bit 10 hold !beat\[2\], one expected"
}
connect $status_flop D  $status_error_next
connect $status_flop Q  $status_error
connect $status_mux  A0 $status_error
connect $status_mux  A1 $error_seen
connect $status_mux  S  [tap snapshot [location $status_mux]]
connect $status_mux  X  $status_error_next
connect $word10_gate A1 [tap status_beat_4 $anchor]
connect $word10_gate A2 $status_error
connect $word10_gate B1 $word_net
connect $word10_gate Y  $status_word_10_n
connect $word10_inv  A  $status_word_10_n
connect $word10_inv  Y  $status_word_10

# ============================================================================
# Repeaters
# ============================================================================
# A new net that spans more than the repeater distance is driven through
# the spare buffer of its driver's group, where that one is still free.
set eco_repeater_distance 350.0
foreach net $eco_nets {
    set source [driver $net]
    set from [location [$source getInst]]
    set reach 0.0
    foreach iterm [loads $net] {
        set reach [expr {max($reach, [distance $from [location [$iterm getInst]]])}]
    }
    if {$reach <= $eco_repeater_distance} continue
    set repeater [$block findInst spare_[spare_group [$source getInst]]_sg13g2_buf_4]
    if {$repeater eq "NULL" || ![spare_free $repeater]} {
        puts [format "ECO: no free buffer beside the driver of %s, %.0f um long" [$net getName] $reach]
        continue
    }
    use_spare $repeater
    set far [new_net [$net getName]_far]
    foreach iterm [loads $net] {
        $iterm disconnect
        $iterm connect $far
    }
    connect $repeater A $net
    connect $repeater X $far
    puts [format "ECO: repeater on %s, %.0f um from its driver" [$net getName] $reach]
}

# Spares in use stay out of reach of any later repair, as free ones are.
set report [open $eco_dir/reports/${target}_spares.rpt w]
foreach inst $spares_used {
    $inst setDoNotTouch 1
    puts $report [format "%-28s %-16s %8.1f %8.1f" [$inst getName] [[$inst getMaster] getName] {*}[location $inst]]
}
close $report

# ============================================================================
# Check
# ============================================================================
# The change is made of connections alone.
if {[base_signature $block] ne $base_before} {
    error "metal ECO: an instance was added, moved, resized or removed"
}

# Spares whose registers the change uses, for the function check
set renames [open $eco_dir/registers.txt w]
puts $renames "[$seen_flop getName]=ingest.error_seen_reg"
puts $renames "[$status_flop getName]=ingest.status_error_reg"
close $renames

# ============================================================================
# Route
# ============================================================================
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists before($name)] && $before($name) eq [net_signature $net]} continue
    lappend touched $net
}
puts "ECO: [llength $touched] nets touched"

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_$target.rpt

# Held nets
# The port budgets count from the register nearest to the mean clock
# arrival, a choice that a change of 0.01 ps in the tree can move, and port
# paths are the worst paths of the shift mode and of the typical corner.
# Left to itself, the router reroutes clock wires and their neighbours and
# runs new wires beside both. So every net that the change leaves alone
# gives its wire and guides up for obstructions of the same shapes while
# the touched nets are routed, and gets them back afterwards. A signal net
# that crosses a spare pin without a net is left free to move, since a wire
# may cross a free pin but not a connected one. Shapes of clock nets and
# port paths on the upper layers are widened by two tracks to keep new
# wires off the tracks beside them.
array set guard_tracks {Metal3 2 Metal4 2 Metal5 2}

# Nets from each input port to the first registers and from the last
# registers to each output port
proc port_path_nets {block} {
    array set stop {}
    foreach cell [all_registers -cells] {
        set stop([[sta::sta_to_db_inst $cell] getName]) 1
    }
    set found {}
    set queue {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend queue [list $net [$bterm getIoType]]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net direction
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] 1
        set forward [expr {$direction eq "INPUT"}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[info exists stop([$inst getName])] || [[$inst getMaster] isBlock]} continue
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend queue [list $next $direction]
                }
            }
        }
    }
    return $found
}
set port_nets [port_path_nets $block]

# Shapes of a wire as {layer x1 y1 x2 y2}
proc wire_rects {wire} {
    set rects {}
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                lassign [$box getViaXY] x y
                foreach part [$via getBoxes] {
                    lappend rects [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                                             [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                }
                continue
            }
            lappend rects [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $rects
}

# Minimum-area patches of each routed net, which the wire path iterator
# leaves out, read from the database written as DEF
proc wire_patches {def_file} {
    set tech [ord::get_db_tech]
    set patches [dict create]
    set file [open $def_file r]
    set in_nets 0
    set net ""
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        regexp {^\s*- (\S+)} $line -> net
        set point {(\w+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
        if {[regexp $point $line -> layer x y x1 y1 x2 y2]} {
            dict lappend patches $net [list [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
                                                                     [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    close $file
    return $patches
}

# A shape widened by the guard of its layer
proc guarded {rect} {
    lassign $rect layer x1 y1 x2 y2
    if {![info exists ::guard_tracks([$layer getName])]} {
        return $rect
    }
    set reach [expr {$::guard_tracks([$layer getName]) * [$layer getPitch]}]
    return [list $layer [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
}

# A net's guides, to be made again after routing
proc guide_records {net} {
    return [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] \
             [$guide isConnectedToTerm]
    }]
}

# Whether a shape on a pin access layer overlaps one of the boxes
proc overlaps {rect boxes} {
    lassign $rect layer x1 y1 x2 y2
    if {[$layer getName] ni {Metal1 Via1 Metal2}} {
        return 0
    }
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2} {
            return 1
        }
    }
    return 0
}

# Pins that the change connects for the first time, with room for an
# access via
array set is_touched {}
set connected_pins {}
set pin_margin [expr {round(0.2 * $dbu)}]
foreach net $touched {
    set is_touched([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![info exists open_before([[$iterm getInst] getName]/[[$iterm getMTerm] getName])]} continue
        set box [$iterm getBBox]
        lappend connected_pins [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
                                     [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
    }
}

set patch_def $eco_dir/${target}_patches.def
write_def $patch_def
set patches [wire_patches $patch_def]
file delete $patch_def

set held {}
set obstructions {}
set freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists is_touched([$net getName])]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set guard [expr {$clock || [dict exists $port_nets [$net getName]]}]
    set rects [wire_rects $wire]
    if {[dict exists $patches [$net getName]]} {
        lappend rects {*}[dict get $patches [$net getName]]
    }
    if {!$clock && [lsearch [lmap rect $rects {overlaps $rect $connected_pins}] 1] >= 0} {
        lappend freed [$net getName]
        continue
    }
    foreach rect $rects {
        if {$guard} {
            set rect [guarded $rect]
        }
        lappend obstructions [odb::dbObstruction_create $block {*}$rect]
    }
    lappend held $net $wire [guide_records $net]
    $wire detach
    $net clearGuides
}
puts "ECO: [expr {[llength $held] / 3}] nets held as [llength $obstructions] obstructions, free to move: $freed"

# Metal2 runs over the pins of every row, so the routed nets take it only
# in a window around their own pins and run on Metal3 to Metal5 between.
set pin_window [expr {round(3.0 * $dbu)}]
set windows {}
foreach net [concat $touched [lmap name $freed {$block findNet $name}]] {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $pin_window}] [expr {[$box yMin] - $pin_window}] \
                              [expr {[$box xMax] + $pin_window}] [expr {[$box yMax] + $pin_window}]]
    }
}
set die   [$block getDieArea]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set edges [lsort -integer -unique [concat [$die yMin] [$die yMax] {*}[lmap box $windows {lindex $box 1}] \
                                                                  {*}[lmap box $windows {lindex $box 3}]]]
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set open {}
    foreach box $windows {
        lassign $box x1 y1 x2 y2
        if {$y1 < $top && $y2 > $bottom} {
            lappend open [list $x1 $x2]
        }
    }
    set x [$die xMin]
    foreach gap [lsort -integer -index 0 $open] {
        lassign $gap x1 x2
        if {$x1 > $x} {
            lappend obstructions [odb::dbObstruction_create $block $metal2 $x $bottom $x1 $top]
        }
        set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
        lappend obstructions [odb::dbObstruction_create $block $metal2 $x $bottom [$die xMax] $top]
    }
}
puts "ECO: Metal2 open in [llength $windows] pin windows"

detailed_route \
    -output_drc $eco_dir/reports/${target}_drc.rpt \
    -output_maze $eco_dir/reports/${target}_maze.log \
    -verbose 1

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach {net wire guides} $held {
    if {[$net getWire] ne "NULL"} {
        error "metal ECO: the router wired the held net [$net getName]"
    }
    $wire attach $net
    foreach record [lreverse $guides] {
        lassign $record layer via box congested jumper term
        set guide [odb::dbGuide_create $net $layer $via $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
    }
}

# Diodes would add cells, so an antenna fault stops the stage.
set antenna_faults [check_antennas -report_file $eco_dir/reports/${target}_antennas.rpt]
if {$antenna_faults} {
    error "metal ECO: $antenna_faults nets break the antenna rule"
}

# Rerouted nets and their lengths
report_wire_length -net [lmap net $touched {$net getName}] -detailed_route \
    -file $eco_dir/reports/${target}_nets.csv

if {[base_signature $block] ne $base_before} {
    error "metal ECO: routing changed an instance"
}

write_db  $eco_dir/$target.odb
write_def $eco_dir/$target.def
write_verilog -remove_cells $finish_fill_cells $eco_dir/$target.v
