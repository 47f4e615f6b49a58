# ----------------------------------------------------------------------------
# cts.tcl : revision 1.2 clock distribution and timing repair
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/r1_2/clock_settings.tcl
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

read_db $build_dir/3_place.odb
read_sdc constraints/func.sdc

source flow/corner_rc.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Helpers
# ============================================================================
# Placed buffer with a new clock net on its output. The net must not take
# the instance's name, which a Verilog netlist cannot hold twice.
proc tree_buffer {master_name name x y} {
    global block db
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc output_net {inst} {
    set iterm [$inst findITerm X]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm GCLK]
    }
    return [$iterm getNet]
}

proc input_iterm {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
    }
    return $iterm
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Repeaters along a Manhattan path from a driver to a load, upright leg
# first; returns the net that reaches the load
proc tree_wire {net from to spacing cell prefix} {
    global dbu
    lassign $from x0 y0
    lassign $to   x1 y1
    set upright [expr {abs($y1 - $y0)}]
    set length  [expr {$upright + abs($x1 - $x0)}]
    set count   [expr {int($length / ($spacing * $dbu))}]
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$length * $index / ($count + 1)}]
        if {$distance <= $upright} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $distance}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $upright)}]
            set y $y1
        }
        set repeater [tree_buffer $cell ${prefix}_$index $x $y]
        attach [input_iterm $repeater] $net
        set net [output_net $repeater]
    }
    return $net
}

# Groups of at most size items {x y object} and at most span across (um,
# width plus height), cut along the longer side
proc tree_clusters {items size {span 0}} {
    set count [llength $items]
    if {$count <= 1} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span > 0 && $x_span + $y_span > $span * $::dbu}]
    if {$count <= $size && !$wide} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$x_span >= $y_span ? 0 : 1}] $items]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set split  [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [tree_clusters [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
                   [tree_clusters [lrange $sorted $split end] $size $span]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# One level of buffers over a list of loads {x y iterm}; returns the
# buffers' inputs as loads for the level above
proc tree_level {loads cell span prefix} {
    global tree_fanout
    set inputs {}
    set index 0
    foreach cluster [tree_clusters $loads $tree_fanout $span] {
        lassign [centroid $cluster] x y
        set buffer [tree_buffer $cell ${prefix}_[incr index] $x $y]
        foreach load $cluster {
            attach [lindex $load 2] [output_net $buffer]
        }
        lappend inputs [list $x $y [input_iterm $buffer]]
    }
    return $inputs
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# ============================================================================
# Floorplan figures
# ============================================================================
# The trunk runs along the middle of the band between the macro rows.
set core      [$block getCoreArea]
set core_x0   [$core xMin]
set core_x1   [$core xMax]
set north_edge [$core yMax]
set south_edge [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2} {
        set north_edge [expr {min($north_edge, [$box yMin])}]
    } else {
        set south_edge [expr {max($south_edge, [$box yMax])}]
    }
}
set band_y      [expr {($north_edge + $south_edge) / 2}]
set column_width [expr {double($core_x1 - $core_x0) / $tree_columns}]
set centre_x    [expr {($core_x0 + $core_x1) / 2.0}]
puts [format "band centre y %.2f um, columns %d of %.2f um" \
    [expr {$band_y / double($dbu)}] $tree_columns [expr {$column_width / $dbu}]]

proc column_of {x} {
    global core_x0 column_width tree_columns
    return [expr {max(0, min($tree_columns - 1, int(($x - $core_x0) / $column_width)))}]
}

# ============================================================================
# Sinks and groups
# ============================================================================
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

set sram_pins {}
set free_sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins $iterm
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    } else {
        lappend free_sinks $iterm
    }
}

# Root gates drive a trunk of their own; column gates hang in the column tree.
set root_gates {}
set column_gates {}
foreach gate $gates {
    set xs {}
    foreach iterm [[output_net $gate] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend xs [lindex [location $iterm] 0]
        }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    if {$span > $tree_gate_span} {
        lappend root_gates $gate
    } else {
        lappend column_gates $gate
    }
    puts [format "gate %-48s %4d registers over %6.1f um" [$gate getName] [llength $xs] $span]
}
puts "root gates [llength $root_gates], column gates [llength $column_gates], free registers [llength $free_sinks]"

# ============================================================================
# Column trees
# ============================================================================
# Every register sits below exactly tree_levels buffers and one tap. A
# column gate takes the place of the buffer level at the height of its own
# subtree, so gated and free registers pass the same number of stages.
set gate_index 0

proc register_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [location $iterm] [list $iterm]]
        }
    }
    return $loads
}

# Builds the levels below one driver: returns loads by height, where a
# height of h means h buffer stages below that load pin
proc build_levels {loads extra prefix} {
    global tree_levels tree_leaf_cell tree_branch_cell tree_leaf_span tree_branch_span
    for {set level 1} {$level <= $tree_levels} {incr level} {
        set cell [expr {$level == 1 ? $tree_leaf_cell : $tree_branch_cell}]
        set span [expr {$level == 1 ? $tree_leaf_span : $tree_branch_span}]
        foreach item $extra {
            lassign $item height load
            if {$height == $level - 1} {
                lappend loads $load
            }
        }
        set loads [tree_level $loads $cell $span ${prefix}_l$level]
    }
    return $loads
}

# Column gates first: each gets the levels that its registers need, and
# joins its column tree at that height
set column_extra {}
foreach gate $column_gates {
    incr gate_index
    set loads [register_loads [output_net $gate]]
    set height 0
    while {[llength $loads] > 1 || $height == 0} {
        incr height
        set cell [expr {$height == 1 ? $tree_leaf_cell : $tree_branch_cell}]
        set span [expr {$height == 1 ? $tree_leaf_span : $tree_branch_span}]
        set loads [tree_level $loads $cell $span ctree_gate${gate_index}_l$height]
        if {$height > $tree_levels} {
            error "gate [$gate getName] needs more levels than the column trees have"
        }
        if {[llength $loads] <= $tree_fanout && $height >= 1} {
            break
        }
    }
    # The weak gate drives only a buffer beside it, at the centroid of the
    # top level of its subtree.
    lassign [centroid $loads] x y
    set drive [tree_buffer $tree_gate_buffer_cell ctree_gate${gate_index}_drive $x $y]
    foreach load $loads {
        attach [lindex $load 2] [output_net $drive]
    }
    attach [input_iterm $drive] [output_net $gate]
    set master [$gate getMaster]
    $gate setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y + [$master getHeight] / 2)}]
    set gate_load [concat [list $x $y] [list [input_iterm $gate]]]
    lappend column_extra [list [expr {$height + 2}] $gate_load]
    puts [format "column gate %-48s height %d" [$gate getName] [expr {$height + 2}]]
}

# Tap inputs by group and column, and loads above the taps
proc build_columns {group loads extra} {
    global tree_columns tree_levels tree_tap_cell tree_fanout
    set by_column {}
    for {set column 0} {$column < $tree_columns} {incr column} {
        lappend by_column {}
    }
    foreach load $loads {
        set column [column_of [lindex $load 0]]
        lset by_column $column [concat [lindex $by_column $column] [list $load]]
    }
    set column_extra {}
    for {set column 0} {$column < $tree_columns} {incr column} {
        lappend column_extra {}
    }
    set above {}
    foreach item $extra {
        lassign $item height load
        set column [column_of [lindex $load 0]]
        if {$height <= $tree_levels} {
            lset column_extra $column [concat [lindex $column_extra $column] [list $item]]
        } else {
            lappend above [list $column $height $load]
        }
    }
    set taps {}
    for {set column 0} {$column < $tree_columns} {incr column} {
        set column_loads [lindex $by_column $column]
        set items [lindex $column_extra $column]
        if {![llength $column_loads] && ![llength $items]} {
            lappend taps {}
            continue
        }
        set tops [build_levels $column_loads $items ctree_${group}_c$column]
        foreach item $items {
            lassign $item height load
            if {$height == $tree_levels} {
                lappend tops $load
            }
        }
        lappend taps $tops
    }
    return [list $taps $above]
}

# ============================================================================
# Trunks
# ============================================================================
# Each group's trunk: root at the band centre, two arms to the quarter
# points, four to the eighth points and one tap in the middle of each
# column. Branches with no registers below are left out.
proc build_trunk {group taps above root_net} {
    global tree_columns column_width core_x0 band_y tree_node_cell tree_node_spacing
    global tree_tap_cell tree_top_cell tree_fanout tree_levels
    # Loads above the column levels, by the height of their input
    proc above_loads {above height first last} {
        set loads {}
        foreach item $above {
            lassign $item column item_height load
            if {$item_height == $height && $column >= $first && $column <= $last} {
                lappend loads $load
            }
        }
        return $loads
    }
    # Tap buffers in the middle of each column, as many as its loads need
    set level_loads {}
    for {set column 0} {$column < $tree_columns} {incr column} {
        set tops [concat [lindex $taps $column] [above_loads $above $tree_levels $column $column]]
        set x [expr {$core_x0 + ($column + 0.5) * $column_width}]
        set inputs {}
        set index 0
        foreach cluster [expr {[llength $tops] ? [tree_clusters $tops $tree_fanout] : {}}] {
            set tap [tree_buffer $tree_tap_cell ctree_${group}_t${column}_[incr index] $x $band_y]
            foreach load $cluster {
                attach [lindex $load 2] [output_net $tap]
            }
            lappend inputs [concat [location [input_iterm $tap]] [list [input_iterm $tap]]]
        }
        lappend level_loads $inputs
    }
    # Binary levels up to the root, each node in the middle of its span.
    # A load from above joins the level whose inputs have its height.
    set span  1
    set depth 0
    while {[llength $level_loads] > 1 || [llength [lindex $level_loads 0]] > 1} {
        set span [expr {$span * 2}]
        incr depth
        set height [expr {$tree_levels + $depth}]
        set next {}
        for {set index 0} {$index < [llength $level_loads]} {incr index 2} {
            set first [expr {$index / 2 * $span}]
            set loads [concat {*}[lrange $level_loads $index [expr {$index + 1}]] \
                           [above_loads $above $height $first [expr {$first + $span - 1}]]]
            set x [expr {$core_x0 + ($index / 2 + 0.5) * min($span, $tree_columns) * $column_width}]
            set cell [expr {$span >= $tree_columns ? $tree_top_cell : $tree_node_cell}]
            set inputs {}
            set node_index 0
            foreach cluster [expr {[llength $loads] ? [tree_clusters $loads $tree_fanout] : {}}] {
                set name ctree_${group}_n${depth}_[expr {$index / 2}]_[incr node_index]
                set node [tree_buffer $cell $name $x $band_y]
                foreach load $cluster {
                    set iterm  [lindex $load 2]
                    set load_x [lindex $load 0]
                    if {abs($load_x - $x) > $tree_node_spacing * $::dbu} {
                        set net [tree_wire [output_net $node] [list $x $band_y] [list $load_x $band_y] \
                            $tree_node_spacing $tree_node_cell ${name}_repeater]
                        attach $iterm $net
                    } else {
                        attach $iterm [output_net $node]
                    }
                }
                lappend inputs [concat [location [input_iterm $node]] [list [input_iterm $node]]]
            }
            lappend next $inputs
        }
        set level_loads $next
    }
    attach [lindex $level_loads 0 0 2] $root_net
}

# ============================================================================
# Build
# ============================================================================
# Feeder from the clk pin to the band centre
set port_box [$clock_port getBBox]
set pin_x    [expr {[$port_box xMax] + round(8 * $dbu)}]
set pin_y    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

foreach iterm $sram_pins {
    $iterm disconnect
}

set feeder_head [tree_buffer $tree_feeder_cell ctree_feeder_0 $pin_x $pin_y]
attach [input_iterm $feeder_head] $clock_net
set feeder_net [tree_wire [output_net $feeder_head] [list $pin_x $pin_y] [list $centre_x $band_y] \
    $tree_feeder_spacing $tree_feeder_cell ctree_feeder]
set feeder_end [tree_buffer $tree_feeder_cell ctree_feeder_end $centre_x $band_y]
attach [input_iterm $feeder_end] $feeder_net

# Free registers, with the column gates in their columns
lassign [build_columns free [lmap iterm $free_sinks {concat [location $iterm] [list $iterm]}] $column_extra] taps above
set free_root [tree_buffer $tree_free_root_cell ctree_free_root $centre_x $band_y]
attach [input_iterm $free_root] [output_net $feeder_end]
build_trunk free $taps $above [output_net $free_root]

# Root gates, each beside the band centre with its own trunk
set root_index 0
foreach gate $root_gates {
    incr root_index
    set group g$root_index
    lassign [build_columns $group [register_loads [output_net $gate]] {}] taps above
    set master [$gate getMaster]
    $gate setLocation [expr {round($centre_x - [$master getWidth] / 2)}] [expr {round($band_y)}]
    attach [input_iterm $gate] [output_net $feeder_end]
    build_trunk $group $taps $above [output_net $gate]
    puts "root gate [$gate getName]: trunk $group"
}

# ============================================================================
# SRAM branch
# ============================================================================
# From ahead of the last feeder stage: a node at the band centre, one at
# each half's centre, one at each pin column of an SRAM pair and a leaf
# beside each SRAM's pins. The branch has four stages where the registers
# have eight, which makes the advance.
set sram_leaf_offset [expr {round($tree_sram_leaf_offset * $dbu)}]
set by_macro {}
foreach iterm $sram_pins {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
}
set pairs {}
dict for {name iterms} $by_macro {
    set xs {}
    foreach iterm $iterms {
        lappend xs [lindex [location $iterm] 0]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set pin_row [lindex [location [lindex $iterms 0]] 1]
    set y [expr {$pin_row + ($pin_row > $band_y ? -1 : 1) * $sram_leaf_offset}]
    set leaf [tree_buffer $tree_sram_leaf_cell ctree_sram_leaf_[llength $pairs] $x $y]
    foreach iterm $iterms {
        attach $iterm [output_net $leaf]
    }
    lappend pairs [list $x $y [input_iterm $leaf]]
}

# Leaves in pin columns, west to east; nodes over each column of pins
set columns {}
foreach pair [lsort -real -index 0 $pairs] {
    set x [lindex $pair 0]
    if {[llength $columns] && abs($x - [lindex $columns end 0]) < 100 * $dbu} {
        lset columns end 1 [concat [lindex $columns end 1] [list $pair]]
    } else {
        lappend columns [list $x [list $pair]]
    }
}
set column_nodes {}
foreach column $columns {
    lassign $column x members
    set node [tree_buffer $tree_sram_cell ctree_sram_n2_[llength $column_nodes] $x $band_y]
    foreach member $members {
        attach [lindex $member 2] [output_net $node]
    }
    lappend column_nodes [list $x $band_y [input_iterm $node]]
}
set halves [list [lrange $column_nodes 0 [expr {[llength $column_nodes] / 2 - 1}]] \
                 [lrange $column_nodes [expr {[llength $column_nodes] / 2}] end]]
set sram_root [tree_buffer $tree_sram_cell ctree_sram_root $centre_x $band_y]
attach [input_iterm $sram_root] $feeder_net
set half_index 0
foreach half $halves {
    lassign [centroid $half] x y
    set node [tree_buffer $tree_sram_cell ctree_sram_n1_[incr half_index] $x $band_y]
    foreach member $half {
        attach [lindex $member 2] [output_net $node]
    }
    attach [input_iterm $node] [output_net $sram_root]
}
puts "SRAM branch: [llength $pairs] leaves in [llength $columns] pin columns"

# ============================================================================
# Legal placement
# ============================================================================
# Buffers above the leaves with a heavy estimated load take the stronger
# cell, ahead of legalization
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set strong_count 0
foreach inst [$block getInsts] {
    if {![string match ctree_* [$inst getName]] || [[$inst getMaster] getName] ne $tree_node_cell} continue
    set net [get_nets [[[$inst findITerm X] getNet] getName]]
    if {[$net capacitance [sta::cmd_scene] max] > $tree_strong_load * 1e-12} {
        $inst swapMaster [$db findMaster $tree_strong_cell]
        incr strong_count
    }
}
puts "tree buffers given $tree_strong_cell for their load: $strong_count"

# Nets left without pins
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
detailed_placement
check_placement

set buffer_count 0
foreach inst [$block getInsts] {
    if {[string match ctree_* [$inst getName]]} {
        incr buffer_count
    }
}
puts "clock buffers built: $buffer_count"

# ============================================================================
# Arrival check
# ============================================================================
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean of the early and late arrival of the rising clock edge at a pin, in
# ns, for one corner
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc spread {times} {
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Register clock pins by the group of the leaf buffer that drives them
proc clock_groups {} {
    set groups [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            dict lappend groups sram $pin
            continue
        }
        set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
        if {![regexp {^ctree_([a-z]+[0-9]*)_} $driver match group]} {
            set group other
        }
        dict lappend groups $group $pin
    }
    return $groups
}

proc arrival_table {corner} {
    sta::worst_slack_cmd max
    set lines {}
    set all {}
    set groups [clock_groups]
    dict for {group pins} $groups {
        set times {}
        foreach pin $pins {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            error "clock arrival: no clock reaches the $group pins"
        }
        if {$group ne "sram"} {
            lappend all {*}$times
        }
        lassign [spread $times] count low mean high
        lappend lines [format "%-5s %-8s %5d  %7.3f %7.3f %7.3f  spread %6.3f" $corner $group $count $low $mean $high [expr {$high - $low}]]
    }
    lassign [spread $all] count low mean high
    lappend lines [format "%-5s %-8s %5d  %7.3f %7.3f %7.3f  spread %6.3f" $corner registers $count $low $mean $high [expr {$high - $low}]]
    return [list $lines $mean]
}

lassign [arrival_table slow] lines register_mean
puts "clock arrival (ns)     count      min    mean     max"
foreach line $lines {
    puts $line
}
set sram_times {}
foreach iterm $sram_pins {
    lappend sram_times [clock_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow]
}
lassign [spread $sram_times] count sram_min sram_mean sram_max
set advance [expr {$register_mean - $sram_mean}]
puts [format "SRAM advance %.3f ns (SRAM pins %.3f to %.3f, register mean %.3f)" $advance $sram_min $sram_max $register_mean]
if {abs($advance - $tree_sram_advance) > $tree_sram_tolerance} {
    write_db $build_dir/4_cts_tree.odb
    error [format "SRAM clock advance %.3f ns is outside %.2f +- %.2f ns" $advance $tree_sram_advance $tree_sram_tolerance]
}
write_db $build_dir/4_cts_tree.odb

# ============================================================================
# Timing repair
# ============================================================================
# The port budgets count from the mean register arrival, which is known only
# now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# The scan enable is a constant in this mode, and repair passes over constant
# nets, so it is lifted while the electrical limits are repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -hold \
    -setup_margin $repair_setup_margin \
    -hold_margin $repair_hold_margin \
    -verbose

detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
set srams  [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set report $build_dir/reports/cts_timing.rpt
file delete $report

tee -file $report -append {puts "clock arrival (ns)     count      min    mean     max"}
foreach corner {slow fast} {
    lassign [arrival_table $corner] lines mean
    foreach line $lines {
        tee -file $report -append [list puts $line]
    }
}
foreach command [list \
    {report_worst_slack -max -digits 3} \
    {report_tns -max -digits 3} \
    {report_worst_slack -min -digits 3} \
    {report_tns -min -digits 3} \
    {report_design_area} \
    [list report_checks -path_delay max -scenes slow -from $srams -format full_clock_expanded -digits 3] \
    [list report_checks -path_delay min -scenes fast -to $srams -format full_clock_expanded -digits 3] \
    {report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} -digits 3} \
    {report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3} \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    {report_cell_usage}] {
    tee -file $report -append $command
}

# ============================================================================
# Checkpoint
# ============================================================================
write_db  $build_dir/4_cts.odb
write_sdc -no_timestamp $build_dir/4_cts.sdc

file mkdir $build_dir/parasitics
estimate_parasitics -placement -spef_file $build_dir/parasitics/4_cts.spef
