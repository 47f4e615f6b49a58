# ----------------------------------------------------------------------------
# eco.tcl : timing repair round on the routed database
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $::env(BUILD_DIR)
set source    [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "6_final"}]
set spef_dir  [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "$build_dir/extract"}]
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
# Repair
# ============================================================================
remove_fillers
global_route -start_incremental

repair_timing -setup -hold \
    -setup_margin $repair_setup_margin \
    -hold_margin $repair_hold_margin \
    -verbose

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

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# ============================================================================
# Route, fill and checkpoint
# ============================================================================
detailed_route \
    -output_drc $build_dir/reports/eco_drc.rpt \
    -output_maze $build_dir/reports/eco_maze.log \
    -verbose 1

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $route_antenna_diode -ratio_margin $route_antenna_margin
    detailed_route \
        -output_drc $build_dir/reports/eco_drc.rpt \
        -output_maze $build_dir/reports/eco_maze.log \
        -verbose 1
}

check_antennas -report_file $build_dir/reports/eco_antennas.rpt

filler_placement $finish_fill_cells
check_placement
global_connect

write_db  $build_dir/6_1_eco.odb
write_def $build_dir/6_1_eco.def
write_verilog -remove_cells $finish_fill_cells $build_dir/6_1_eco.v
write_sdc -no_timestamp $build_dir/6_1_eco.sdc
