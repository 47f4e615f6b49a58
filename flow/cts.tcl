# ----------------------------------------------------------------------------
# cts.tcl : clock tree, early SRAM clock, timing repair
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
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
# Arrival measurement
# ============================================================================
# Mean of the early and late arrival of the rising clock edge at a pin, in ns,
# for one corner. This is the figure that port budgets are counted from.
proc clock_arrival {pin_name corner} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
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

# {count minimum mean maximum} of the arrivals at a list of pins. Pins that
# no clock reaches are left out.
proc arrival_spread {pin_names corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach name $pin_names {
        set time [clock_arrival $name $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Timing name of a pin, which drops the escapes of the database name
proc pin_name {iterm} {
    return [get_full_name [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# Register clock pins below a net, through the tree's buffers
proc register_pins_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set below [[$inst findITerm X] getNet]
                if {$below ne "NULL"} {
                    lappend pending $below
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
                lappend pins [pin_name $iterm]
            }
        }
    }
    return $pins
}

# ============================================================================
# Register tree
# ============================================================================
# The SRAM clock pins are taken off the clock net before the tree is built,
# so that the tree balances only registers and clock gates. They get a branch
# of their own afterwards.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets

# The tree builder stops splitting a region at eight sinks however far apart
# they are, so a sparse gated group can end on a leaf net a millimetre long.
# Registers beyond the reach of their leaf buffer get a buffer of their own
# beside them, one for each group of them that lies within that reach.
set reach [expr {round($cts_leaf_reach * $dbu)}]
set leaf_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set far {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock] ||
                  [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            set leaf 0
        }
    }
    if {!$leaf || $driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend far [list $x $y [pin_name $iterm]]
        }
    }
    set group {}
    foreach load [concat [lsort -integer -index 0 $far] {{end}}] {
        if {[llength $group] && ([lindex $load 0] eq "end" ||
                                 [lindex $load 0] - [lindex $group 0 0] > $reach)} {
            set xs {}
            set ys {}
            set pins {}
            foreach member $group {
                lassign $member x y pin
                lappend xs $x
                lappend ys $y
                lappend pins $pin
            }
            set center_x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
            set center_y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
            insert_buffer -buffer_cell $cts_leaf_buffer -load_pins $pins \
                -location [list $center_x $center_y] -buffer_name clock_leaf_buffer_[incr leaf_count]
            set group {}
        }
        if {[lindex $load 0] ne "end"} {
            lappend group $load
        }
    }
}
puts "leaf buffers for distant registers: $leaf_count"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Clock gate balance
# ============================================================================
# The tree builder balances the gated branches against the free registers
# only coarsely. A gated group that arrives early by more than the tolerance
# gets delay buffers ahead of its gate. A late group is left as it is.
set gated_pins {}
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set pins [register_pins_below [[$inst findITerm GCLK] getNet]]
        lappend gates [list [$inst getName] $pins]
        lappend gated_pins {*}$pins
    }
}
set free_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {$name ni $gated_pins} {
        lappend free_pins $name
    }
}
lassign [arrival_spread $free_pins slow] free_count free_min free_mean free_max
puts [format "free registers: %d, %.3f to %.3f, mean %.3f ns" $free_count $free_min $free_max $free_mean]

set gate_index 0
foreach gate $gates {
    lassign $gate gate_name pins
    incr gate_index
    for {set step 1} {$step <= 8} {incr step} {
        lassign [arrival_spread $pins slow] count group_min group_mean group_max
        puts [format "gate %s: %d registers, %.3f to %.3f, mean %.3f ns" \
            $gate_name $count $group_min $group_max $group_mean]
        if {$free_mean - $group_mean <= $cts_gate_tolerance} {
            break
        }
        set gate_pin [get_pins $gate_name/CLK]
        insert_buffer -buffer_cell $cts_delay_buffer -load_pins $gate_pin \
            -buffer_name gate_clock_delay_${gate_index}_$step
        estimate_parasitics -placement
    }
}

# ============================================================================
# SRAM branch
# ============================================================================
# The SRAM clock pins hang on a branch of their own from the clock port, so
# that they are clocked ahead of the registers. The advance gives the DOUT
# capture registers that margin, and it covers the SRAM input hold (up to
# 1.03 ns at the slow corner). The branch is an H-tree built here from the
# pin positions: one leaf buffer beside each SRAM, nodes at the centres of
# recursive halves, and repeaters along every edge. Once both trees stand,
# buffers go ahead of whichever one is early until the SRAM pins lead the
# mean register arrival by the planned advance at the slow corner.
set branch_count 0

proc branch_buffer {x y} {
    global block db dbu branch_count cts_sram_buffer
    incr branch_count
    set inst [odb::dbInst_create $block [$db findMaster $cts_sram_buffer] sram_clock_buffer_$branch_count]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$branch_count]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

# Repeaters from a driven net to a load pin, upright leg first
proc branch_edge {net from to load} {
    global cts_sram_spacing dbu
    lassign $from x0 y0
    lassign $to   x1 y1
    set upright [expr {abs($y1 - $y0)}]
    set length  [expr {$upright + abs($x1 - $x0)}]
    set count   [expr {int($length / ($cts_sram_spacing * $dbu))}]
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$length * $index / ($count + 1)}]
        if {$distance <= $upright} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $distance}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $upright)}]
            set y $y1
        }
        set repeater [branch_buffer [expr {round($x)}] [expr {round($y)}]]
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm X] getNet]
    }
    $load connect $net
}

# Builds the branch over a list of {x y buffer} leaves; returns its root
proc branch_node {leaves} {
    if {[llength $leaves] == 1} {
        return [lindex $leaves 0]
    }
    set xs {}
    set ys {}
    foreach leaf $leaves {
        lappend xs [lindex $leaf 0]
        lappend ys [lindex $leaf 1]
    }
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $leaves]
    set half   [expr {[llength $sorted] / 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set node [branch_buffer $x $y]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        lassign [branch_node $part] child_x child_y child
        branch_edge [[$node findITerm X] getNet] [list $x $y] [list $child_x $child_y] [$child findITerm A]
    }
    return [list $x $y $node]
}

# Leaves, in the band just off each SRAM's clock pins
set leaf_offset [expr {round($cts_sram_leaf_offset * $dbu)}]
set leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set xs {}
    set pin_y 0
    foreach iterm $sram_clock_pins {
        if {[$iterm getInst] eq $inst} {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set macro_box [$inst getBBox]
    set inward [expr {([$macro_box yMin] + [$macro_box yMax]) / 2 > $pin_y ? -1 : 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {$pin_y + $inward * $leaf_offset}]
    set leaf [branch_buffer $x $y]
    foreach iterm $sram_clock_pins {
        if {[$iterm getInst] eq $inst} {
            $iterm connect [[$leaf findITerm X] getNet]
        }
    }
    lappend leaves [list $x $y $leaf]
}

set port_box [$clock_port getBBox]
set root_x   [expr {[$port_box xMax] + round(10 * $dbu)}]
set root_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set sram_root [odb::dbInst_create $block [$db findMaster $cts_sram_buffer] sram_clock_root]
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $clock_net
set sram_root_net [odb::dbNet_create $block sram_clock_0]
$sram_root_net setSigType CLOCK
[$sram_root findITerm X] connect $sram_root_net

lassign [branch_node $leaves] top_x top_y top
branch_edge $sram_root_net [list $root_x $root_y] [list $top_x $top_y] [$top findITerm A]
puts "SRAM branch: [llength $leaves] leaves, $branch_count buffers"

estimate_parasitics -placement

set sram_pin_names {}
foreach iterm $sram_clock_pins {
    lappend sram_pin_names [pin_name $iterm]
}

# Loads of the port net other than the head of the SRAM branch
proc register_roots {clock_net} {
    set iterms {}
    foreach iterm [$clock_net getITerms] {
        if {![string match sram_clock_* [[$iterm getInst] getName]]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

set step 0
while {1} {
    set register_mean [mean_clock_arrival clk slow]
    lassign [arrival_spread $sram_pin_names slow] count sram_min sram_mean sram_max
    set advance [expr {$register_mean - $sram_mean}]
    puts [format "SRAM advance step %d: registers %.3f, SRAM %.3f (%.3f to %.3f), advance %.3f ns" \
        $step $register_mean $sram_mean $sram_min $sram_max $advance]
    if {abs($advance - $cts_sram_advance) <= $cts_sram_tolerance} {
        break
    }
    if {[incr step] > 30} {
        error "SRAM clock advance not reached after 30 delay buffers"
    }
    if {$advance < $cts_sram_advance} {
        # Beside the register tree root, so that the delay buffer drives no long wire
        set roots [register_roots $clock_net]
        set root_box [[[lindex $roots 0] getInst] getBBox]
        set root_pins {}
        foreach iterm $roots {
            lappend root_pins [pin_name $iterm]
        }
        insert_buffer -buffer_cell $cts_delay_buffer -net clk -load_pins $root_pins \
            -location [list [expr {double([$root_box xMin]) / $dbu}] [expr {double([$root_box yMin]) / $dbu}]] \
            -buffer_name register_clock_delay_$step -net_name register_clock_delay
    } else {
        set sram_head [get_full_name [get_nets -of_objects [get_pins sram_clock_root/A]]]
        insert_buffer -buffer_cell $cts_delay_buffer -net $sram_head \
            -load_pins [list sram_clock_root/A] \
            -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu + 10}]] \
            -buffer_name sram_clock_delay_$step -net_name sram_clock_delay
    }
    estimate_parasitics -placement
}

# ============================================================================
# Timing repair
# ============================================================================
# The port budgets count from the mean register arrival, which is known only
# now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# The scan enable is a constant in this mode, and repair passes over constant
# nets, so it is lifted while the electrical limits are repaired. The scan
# enable tree is timed in shift mode.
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

set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {$name ni $sram_pin_names} {
        lappend register_pins $name
    }
}
set summary {}
foreach corner {slow fast} {
    lassign [arrival_spread $register_pins $corner] count low mean high
    lappend summary [format "%-5s registers  %5d  %7.3f %7.3f %7.3f  skew %6.3f" \
        $corner $count $low $mean $high [expr {$high - $low}]]
    lassign [arrival_spread $sram_pin_names $corner] count sram_low sram_mean sram_high
    lappend summary [format "%-5s SRAM pins  %5d  %7.3f %7.3f %7.3f  skew %6.3f  advance %6.3f" \
        $corner $count $sram_low $sram_mean $sram_high [expr {$sram_high - $sram_low}] \
        [expr {$mean - $sram_mean}]]
}

tee -file $report -append {puts "clock arrival (ns)      count      min    mean     max"}
set worst_slew 0.0
foreach name [concat $register_pins $sram_pin_names] {
    set worst_slew [expr {max($worst_slew, [get_property [get_pins $name] slew_max])}]
}
lappend summary [format "worst clock pin slew over both corners %6.3f" $worst_slew]
foreach line $summary {
    tee -file $report -append [list puts $line]
}
foreach command [list \
    {report_worst_slack -max -digits 3} \
    {report_tns -max -digits 3} \
    {report_worst_slack -min -digits 3} \
    {report_tns -min -digits 3} \
    {report_design_area} \
    [list report_checks -path_delay max -scenes slow -from $srams -format full_clock_expanded -digits 3] \
    [list report_checks -path_delay max -scenes fast -from $srams -digits 3] \
    [list report_checks -path_delay max -scenes slow -to $srams -format full_clock_expanded -digits 3] \
    [list report_checks -path_delay min -scenes slow -to $srams -format full_clock_expanded -digits 3] \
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

# Estimates the repair worked from, one file a corner, for comparison with
# sign-off's extraction
file mkdir $build_dir/parasitics
estimate_parasitics -placement -spef_file $build_dir/parasitics/4_cts.spef
