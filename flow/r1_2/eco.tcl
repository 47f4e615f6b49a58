# ----------------------------------------------------------------------------
# eco.tcl : revision 1.2 closing round with setup margin
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/r1_2/clock_settings.tcl
set build_dir $::env(BUILD_DIR)
set source    $::env(ECO_SOURCE)
set target    $::env(ECO_TARGET)
set spef_dir  $build_dir/extract/$source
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

read_db $build_dir/$source.odb

source flow/corner_rc.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
set_dont_use $repair_dont_use

# Extracted parasitics of the routed database, one file a corner
foreach corner {slow fast} {
    read_spef -corner $corner $spef_dir/${design_name}_$corner.spef
}

# After the parasitics, so that the port budgets count from the mean
# register arrival on the extracted tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Snapshot
# ============================================================================
# Pins, master and place of every instance, to find the nets that the repair
# touches. Only those lose their wires.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

array set before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set before([$net getName]) [net_signature $net]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Register clock spread
# ============================================================================
# The tree stage reads trunk nets short, so the spread from the earliest to
# the latest register can pass its bound once the block is extracted. The
# branch buffer above the latest leaves, or a late leaf alone, takes the next
# size up, and the branch above the earliest leaves the next size down.
proc slow_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop} [$path tag]]} {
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

proc register_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set time [slow_arrival $pin]
        if {$time ne ""} {
            lappend arrivals [list $time $pin]
        }
    }
    return [lsort -real -index 0 $arrivals]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc tree_input_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [driver_inst [$iterm getNet]]
        }
    }
    return ""
}

# Next buffer size up or down, or nothing at the end of the range
proc buffer_step {inst direction} {
    if {$inst eq "" || ![string match ctree_* [$inst getName]]} {
        return ""
    }
    set sizes {1 2 4 8 16}
    if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
        return ""
    }
    set index [expr {[lsearch $sizes $size] + $direction}]
    if {$index < 0 || $index >= [llength $sizes]} {
        return ""
    }
    return sg13g2_buf_[lindex $sizes $index]
}

proc spread_of {arrivals} {
    return [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
}

set arrivals [register_arrivals]
puts [format "ECO: register clock spread %.3f ns at slow (%.3f to %.3f)" [spread_of $arrivals] \
    [lindex $arrivals 0 0] [lindex $arrivals end 0]]
set clock_swaps [dict create]
for {set pass 1} {$pass <= 3 && [spread_of $arrivals] > $close_arrival_spread - $close_arrival_guard} {incr pass} {
    set high [expr {[lindex $arrivals 0 0] + $close_arrival_spread - $close_arrival_guard}]
    set low  [expr {[lindex $arrivals end 0] - $close_arrival_spread + $close_arrival_guard}]

    # Leaves outside the window, by the branch above them
    set late  [dict create]
    set early [dict create]
    foreach entry $arrivals {
        lassign $entry time pin
        set leaf [driver_inst [[sta::sta_to_db_pin $pin] getNet]]
        if {$leaf eq ""} continue
        set branch [tree_input_driver $leaf]
        if {$branch eq ""} continue
        if {$time > $high} {
            dict set late [$branch getName] [$leaf getName] $leaf
        } elseif {$time < $low} {
            dict set early [$branch getName] [$leaf getName] $leaf
        }
    }

    # A branch with several late leaves goes up a size, a single late leaf
    # goes up alone. At the early end only a branch is slowed: a smaller
    # leaf loads its branch less and comes out no later.
    set swaps {}
    foreach {sides direction} [list $late 1 $early -1] {
        dict for {branch_name leaves} $sides {
            set branch [$block findInst $branch_name]
            set master [buffer_step $branch $direction]
            if {([dict size $leaves] > 1 || $direction < 0) && $master ne ""} {
                lappend swaps [list $branch $master]
            } elseif {$direction > 0} {
                dict for {leaf_name leaf} $leaves {
                    set master [buffer_step $leaf 1]
                    if {$master ne ""} {
                        lappend swaps [list $leaf $master]
                    }
                }
            }
        }
    }
    if {![llength $swaps]} break
    foreach swap $swaps {
        lassign $swap inst master
        puts "ECO: clock buffer [$inst getName] [[$inst getMaster] getName] -> $master"
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set clock_swaps [$inst getName] $master
    }
    set arrivals [register_arrivals]
    puts [format "ECO: register clock spread %.3f ns at slow after pass %d (%.3f to %.3f), on the old wires" \
        [spread_of $arrivals] $pass [lindex $arrivals 0 0] [lindex $arrivals end 0]]
}

# ============================================================================
# Clean database
# ============================================================================
# A round that finds nothing to repair passes its database on unchanged.
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e9}]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
puts [format "ECO %s: setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violation lines" \
    $source $setup_worst $hold_worst $electrical]
if {$setup_worst >= $close_setup_margin && $hold_worst >= $repair_hold_margin && $electrical == 0
    && ![dict size $clock_swaps]} {
    puts "ECO: $source meets its margins, written on as $target"
    write_db  $build_dir/$target.odb
    write_def $build_dir/$target.def
    write_verilog -remove_cells $finish_fill_cells $build_dir/$target.v
    write_sdc -no_timestamp $build_dir/$target.sdc
    exit
}

# ============================================================================
# Repair
# ============================================================================
remove_fillers
global_route -start_incremental

# Slew and load first, then setup and hold
repair_design

# Repair leaves a driver that misses the slew limit of an SRAM input as it
# is. A buffer or inverter is sized up two steps. Any other driver, such as
# a write data register shared by the SRAMs of both rows, gets a buffer
# beside it for its SRAM loads.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set sized {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set inst_name [get_full_name $inst]
        if {$inst_name in $sized} continue
        set master [get_property $inst ref_name]
        lappend sized $inst_name
        if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] && $size < 16} {
            set larger ${family}_[expr {min(16, $size * 4)}]
            replace_cell $inst $larger
            puts "ECO: $inst_name $master -> $larger for the slew at $pin_name"
        } else {
            set sram_loads {}
            foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $load] ref_name]]} {
                    lappend sram_loads [get_full_name $load]
                }
            }
            set location [[sta::sta_to_db_inst $inst] getLocation]
            set buffer_name eco_slew_buffer_[llength $sized]
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $sram_loads \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
            puts "ECO: $buffer_name after $inst_name for the slew at [llength $sram_loads] SRAM pins"
        }
    }
}

# Registers are dont_use for repair, which therefore never sizes them, and
# it cannot always rebuffer a register output under extracted parasitics
# (RSZ-0075). A register of drive 1 that starts a path within 0.05 ns of the
# closing margin takes drive 2, as in the shared rounds. The repair's other
# moves on such a path swap pins on a long net, whose incremental global
# route then reads it short.
set upsize_margin [expr {$close_setup_margin + 0.05}]
set upsize [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $upsize_margin] {
    if {[catch {get_cells -of_objects [get_property $path_end startpoint]} register] || [llength $register] != 1} continue
    set master [get_property $register ref_name]
    if {![regexp {^(sg13g2_s?dfrbpq)_1$} $master -> family]} continue
    set name [get_full_name $register]
    if {![dict exists $upsize $name]} {
        dict set upsize $name [list $register $master ${family}_2 [get_property $path_end slack]]
    }
}

# A replacement frees the paths found, so the registers change after the walk.
dict for {name change} $upsize {
    lassign $change register master larger slack
    replace_cell $register $larger
    puts [format "ECO: %s %s -> %s, start of a path at %.3f ns" $name $master $larger $slack]
}
puts "ECO: [dict size $upsize] registers upsized"

# Repair can stop on a net whose incremental global route is stale under
# the extracted parasitics (RSZ-0074). It then runs again without buffering,
# and if it stops once more, setup stays as extracted and hold is repaired
# alone.
if {[catch {repair_timing -setup -hold \
                -setup_margin $close_setup_margin \
                -hold_margin $repair_hold_margin \
                -verbose} message]} {
    if {![string match "*RSZ-0074*" $message]} {
        error $message
    }
    puts "ECO: repair stopped ($message), run again without buffering"
    if {[catch {repair_timing -setup -hold \
                    -setup_margin $close_setup_margin \
                    -hold_margin $repair_hold_margin \
                    -skip_buffering \
                    -verbose} message]} {
        if {![string match "*RSZ-0074*" $message]} {
            error $message
        }
        puts "ECO: repair stopped again ($message), hold repaired alone"
        repair_timing -hold -hold_margin $repair_hold_margin -verbose
    }
}

detailed_placement
check_placement

# New nets have no parasitics in the files until the next extraction, so
# these figures are optimistic on them.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists before($name)] && $before($name) eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "ECO: $touched nets touched"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$target.rpt

# ============================================================================
# Route, fill and checkpoint
# ============================================================================
detailed_route \
    -output_drc $build_dir/reports/${target}_drc.rpt \
    -output_maze $build_dir/reports/${target}_maze.log \
    -verbose 1

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $route_antenna_diode -ratio_margin $route_antenna_margin
    detailed_route \
        -output_drc $build_dir/reports/${target}_drc.rpt \
        -output_maze $build_dir/reports/${target}_maze.log \
        -verbose 1
}

# Pins near the limit, where a level asks for it
if {[info exists route_antenna_recheck] && $route_antenna_recheck} {
    source flow/antenna_recheck.tcl
}
check_antennas -report_file $build_dir/reports/${target}_antennas.rpt

filler_placement $finish_fill_cells
check_placement
global_connect

write_db  $build_dir/$target.odb
write_def $build_dir/$target.def
write_verilog -remove_cells $finish_fill_cells $build_dir/$target.v
write_sdc -no_timestamp $build_dir/$target.sdc
