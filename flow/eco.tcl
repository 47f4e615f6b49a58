# ----------------------------------------------------------------------------
# eco.tcl : timing repair round on the routed database
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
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
if {$setup_worst >= $repair_setup_margin && $hold_worst >= $repair_hold_margin && $electrical == 0} {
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
# setup margin takes drive 2, since the wires that the round reroutes have
# come out up to 0.03 ns slower at the next extraction.
set upsize_margin [expr {$repair_setup_margin + 0.05}]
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
                -setup_margin $repair_setup_margin \
                -hold_margin $repair_hold_margin \
                -verbose} message]} {
    if {![string match "*RSZ-0074*" $message]} {
        error $message
    }
    puts "ECO: repair stopped ($message), run again without buffering"
    if {[catch {repair_timing -setup -hold \
                    -setup_margin $repair_setup_margin \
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
