# ----------------------------------------------------------------------------
# scan_enable.tcl : scan enable trunk and fanout tree by location
# ----------------------------------------------------------------------------

set scan_block    [ord::get_db_block]
set scan_db       [ord::get_db]
set scan_dbu      [$scan_block getDbUnitsPerMicron]
set scan_port     [$scan_block findBTerm scan_en]
set scan_port_net [$scan_port getNet]

# ============================================================================
# Loads
# ============================================================================
# Buffers already on the net are taken out, and the pins behind them become
# the loads of the new tree.
set enable_loads   {}
set enable_removed {}
set pending [list $scan_port_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend enable_removed $inst
            lappend pending [[$inst findITerm X] getNet]
        } else {
            lappend enable_loads $iterm
        }
    }
}
foreach iterm $enable_loads {
    $iterm disconnect
}
foreach inst $enable_removed {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Input capacitance of a pin, the larger of the two corners (pF)
proc scan_enable_pin_cap {master pin} {
    global scan_enable_pin_caps
    if {![info exists scan_enable_pin_caps($master/$pin)]} {
        set cap 0.0
        foreach lib_pin [get_lib_pins */$master/$pin] {
            set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
        }
        set scan_enable_pin_caps($master/$pin) $cap
    }
    return $scan_enable_pin_caps($master/$pin)
}

# Registers and clock gates take the enable on SCE. The other loads are the
# gates that hold the SRAM enables low. These hang from the trunk, alone or
# under leaf buffers of their own, because their SRAM pins are clocked early
# and lie at the far end of long enable wires.
set enable_registers {}
set enable_srams     {}
foreach iterm $enable_loads {
    lassign [$iterm getAvgXY] found x y
    set pin  [[$iterm getMTerm] getName]
    set node [list $x $y [scan_enable_pin_cap [[[$iterm getInst] getMaster] getName] $pin] $iterm]
    if {$pin eq "SCE"} {
        lappend enable_registers $node
    } else {
        lappend enable_srams $node
    }
}
puts "scan enable: [llength $enable_removed] buffers removed,\
    [llength $enable_registers] register and [llength $enable_srams] SRAM gate loads"

# ============================================================================
# Band and keep-outs
# ============================================================================
set enable_core   [$scan_block getCoreArea]
set enable_middle [expr {([$enable_core yMin] + [$enable_core yMax]) / 2}]
set enable_low    [$enable_core yMin]
set enable_high   [$enable_core yMax]
set enable_halo_x [expr {round([lindex $floorplan_macro_halo 0] * $scan_dbu)}]
set enable_halo_y [expr {round([lindex $floorplan_macro_halo 1] * $scan_dbu)}]
set enable_macros {}
foreach inst [$scan_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend enable_macros [list \
        [expr {[$box xMin] - $enable_halo_x}] [expr {[$box yMin] - $enable_halo_y}] \
        [expr {[$box xMax] + $enable_halo_x}] [expr {[$box yMax] + $enable_halo_y}]]
    if {([$box yMin] + [$box yMax]) / 2 < $enable_middle} {
        set enable_low [expr {max($enable_low, [$box yMax])}]
    } else {
        set enable_high [expr {min($enable_high, [$box yMin])}]
    }
}
set enable_trunk_y [expr {($enable_low + $enable_high) / 2}]

# A buffer whose loads lie round a macro corner can fall on the macro. It is
# moved to the nearest free edge of the macro's keep-out.
proc scan_enable_free_spot {x y} {
    global enable_macros enable_core
    foreach box $enable_macros {
        lassign $box lx ly ux uy
        if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
        set best {}
        foreach spot [list [list $x [expr {$ly - 1}]] [list $x [expr {$uy + 1}]] \
                           [list [expr {$lx - 1}] $y] [list [expr {$ux + 1}] $y]] {
            lassign $spot spot_x spot_y
            if {$spot_x < [$enable_core xMin] || $spot_x > [$enable_core xMax] ||
                $spot_y < [$enable_core yMin] || $spot_y > [$enable_core yMax]} continue
            set blocked 0
            foreach other $enable_macros {
                lassign $other other_lx other_ly other_ux other_uy
                if {$spot_x > $other_lx && $spot_x < $other_ux && $spot_y > $other_ly && $spot_y < $other_uy} {
                    set blocked 1
                }
            }
            set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
            if {!$blocked && (![llength $best] || $distance < [lindex $best 0])} {
                set best [list $distance $spot_x $spot_y]
            }
        }
        if {[llength $best]} {
            return [lrange $best 1 2]
        }
    }
    return [list $x $y]
}

# ============================================================================
# Buffers
# ============================================================================
# Wire capacitance per micron from the estimate's signal layer value
set enable_wire_cap [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
set enable_nets     [list [$scan_port_net getName]]
set enable_cells    {}
array unset enable_count

# Buffer for a list of nodes {x y cap iterm}, at their centroid or at the
# given spot. Unless a cell is given, it is sized for its load, the pins and
# a star of wires to them. Returns the buffer's own node.
proc scan_enable_buffer {name members {spot {}} {cell {}}} {
    global scan_block scan_db scan_dbu enable_wire_cap enable_nets enable_cells scan_enable_drive
    if {[llength $spot]} {
        lassign $spot x y
    } else {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 0]}]
            set y [expr {$y + [lindex $member 1]}]
        }
        set count [llength $members]
        lassign [scan_enable_free_spot [expr {round($x / $count)}] [expr {round($y / $count)}]] x y
    }

    set load 0.0
    foreach member $members {
        lassign $member member_x member_y cap
        set length [expr {double(abs($member_x - $x) + abs($member_y - $y)) / $scan_dbu}]
        set load [expr {$load + $cap + $length * $enable_wire_cap}]
    }
    if {$cell eq ""} {
        foreach {cell limit} $scan_enable_drive {
            if {$load <= $limit} break
        }
    }

    set master [$scan_db findMaster $cell]
    set inst [odb::dbInst_create $scan_block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $scan_block ${name}_net]
    [$inst findITerm X] connect $net
    foreach member $members {
        [lindex $member 3] connect $net
    }
    lappend enable_nets ${name}_net
    lappend enable_cells $cell
    return [list $x $y [scan_enable_pin_cap $cell A] [$inst findITerm A]]
}

# Nodes cut into a number of groups of nearly equal size, each cut across
# the longer side of its box, so that every group is compact
proc scan_enable_split {nodes count} {
    if {$count <= 1} {
        return [list $nodes]
    }
    set xs {}
    set ys {}
    foreach node $nodes {
        lappend xs [lindex $node 0]
        lappend ys [lindex $node 1]
    }
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $nodes]
    set first  [expr {$count / 2}]
    set cut    [expr {round(double([llength $nodes]) * $first / $count)}]
    return [concat \
        [scan_enable_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [scan_enable_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# One level of buffers, each over a group within the fanout limit
proc scan_enable_level {nodes kind} {
    global scan_enable_fanout enable_count
    set count [expr {int(ceil(double([llength $nodes]) / $scan_enable_fanout))}]
    set drivers {}
    foreach group [scan_enable_split $nodes $count] {
        if {[llength $group] > $scan_enable_fanout} {
            error "scan enable: a group of [llength $group] loads exceeds the fanout limit"
        }
        lappend drivers [scan_enable_buffer scan_enable_${kind}_[incr enable_count($kind)] $group]
    }
    return $drivers
}

# ============================================================================
# Columns
# ============================================================================
# The band is cut into columns of about one tap pitch. In each column the
# registers are grouped under leaf buffers, and the leaves under branch
# buffers, until the column's trunk tap can drive them beside the SRAM gate
# leaves and the next tap.
set enable_width   [expr {[$enable_core xMax] - [$enable_core xMin]}]
set enable_columns [expr {max(1, round($enable_width / ($scan_enable_tap_pitch * $scan_dbu)))}]
set enable_column_width [expr {double($enable_width) / $enable_columns}]

for {set column 0} {$column < $enable_columns} {incr column} {
    set enable_column_registers($column) {}
    set enable_column_srams($column)     {}
}
foreach kind {registers srams} {
    foreach node [set enable_$kind] {
        set column [expr {int(([lindex $node 0] - [$enable_core xMin]) / $enable_column_width)}]
        set column [expr {min($enable_columns - 1, max(0, $column))}]
        lappend enable_column_${kind}($column) $node
    }
}

for {set column 0} {$column < $enable_columns} {incr column} {
    set sram_nodes $enable_column_srams($column)
    if {[llength $sram_nodes] > 1} {
        set sram_nodes [scan_enable_level $sram_nodes sram]
    }
    set slots [expr {$scan_enable_fanout - [llength $sram_nodes] - ($column < $enable_columns - 1)}]
    set slots [expr {max(1, $slots)}]
    set nodes $enable_column_registers($column)
    set kind  leaf
    while {[llength $nodes] > $slots} {
        set nodes [scan_enable_level $nodes $kind]
        set kind  branch
    }
    set enable_column_nodes($column) [concat $sram_nodes $nodes]
}

# ============================================================================
# Trunk
# ============================================================================
# The taps stand on the centre line of the band, one in the middle of each
# column, and are built from the east end so that each drives the next. The
# root sits at the pin as the port's input buffer. Every stage of the trunk
# is on the path to the far end, so all of them take the strong cell.
set enable_tap {}
for {set column [expr {$enable_columns - 1}]} {$column >= 0} {incr column -1} {
    set members $enable_column_nodes($column)
    if {[llength $enable_tap]} {
        lappend members $enable_tap
    }
    set tap_x [expr {round([$enable_core xMin] + ($column + 0.5) * $enable_column_width)}]
    set enable_tap [scan_enable_buffer scan_enable_trunk_$column $members \
        [scan_enable_free_spot $tap_x $enable_trunk_y] $scan_enable_trunk_cell]
}

set port_box  [$scan_port getBBox]
set root_spot [list [expr {[$port_box xMax] + round(10 * $scan_dbu)}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set enable_root [scan_enable_buffer scan_enable_root [list $enable_tap] $root_spot $scan_enable_trunk_cell]
[lindex $enable_root 3] connect $scan_port_net
global_connect

# Port buffering and repair in the functional mode would rebuild the tree
# from the smallest buffers, so its nets are held until the shift mode
# repair has sized it.
set_dont_touch [get_nets $enable_nets]

set enable_summary {}
foreach cell [lsort -unique $enable_cells] {
    lappend enable_summary "[llength [lsearch -exact -all $enable_cells $cell]] $cell"
}
puts "scan enable: $enable_columns trunk taps, [llength $enable_cells] buffers\
    ([join $enable_summary {, }])"
