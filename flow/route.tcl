# ----------------------------------------------------------------------------
# route.tcl : global route, antenna repair, detailed route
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

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

source flow/corner_rc.tcl
set_dont_use $repair_dont_use

# ============================================================================
# Diodes at the macro pins
# ============================================================================
source flow/macro_diodes.tcl

# ============================================================================
# Global route
# ============================================================================
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

pin_access
set congestion_report $build_dir/reports/congestion.rpt
set routed [catch {global_route -congestion_report_file $congestion_report -verbose} message]

# Congestion map, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width $finish_picture_width \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $build_dir/reports/congestion.png

if {$routed} {
    write_db $build_dir/5_1_grt_failed.odb
    error "global route overflows, see $congestion_report and congestion.png: $message"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The port budgets count from the mean register arrival, so the constraints
# are read again on the routed tree's estimates.
read_sdc constraints/func.sdc
estimate_parasitics -global_routing
set report $build_dir/reports/grt_timing.rpt
file delete $report
foreach command {
    {puts "before repair"}
    {report_worst_slack -max -digits 3}
    {report_tns -max -digits 3}
    {report_worst_slack -min -digits 3}
    {report_tns -min -digits 3}} {
    tee -file $report -append $command
}

# ============================================================================
# Repair on global route parasitics
# ============================================================================
# Each repair moves cells, so the nets that legalization touched are routed
# again incrementally. An overflow there stops the stage too.
# The scan enable is a constant in this mode, and repair passes over constant
# nets, so it is lifted while the electrical limits are repaired. The scan
# enable tree is timed in shift mode.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold \
    -setup_margin $repair_setup_margin \
    -hold_margin $repair_hold_margin \
    -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt

estimate_parasitics -global_routing
foreach command {
    {puts "after repair"}
    {report_worst_slack -max -digits 3}
    {report_tns -max -digits 3}
    {report_worst_slack -min -digits 3}
    {report_tns -min -digits 3}
    {report_checks -path_delay max -scenes slow -group_path_count 5 -format end}
    {report_checks -path_delay min -scenes fast -group_path_count 5 -format end}
    {report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}} {
    tee -file $report -append $command
}

# Checkpoint of the repaired global route, with the estimates that the
# repair worked from, one file a corner
write_db $build_dir/5_1_grt.odb
file mkdir $build_dir/parasitics
estimate_parasitics -global_routing -spef_file $build_dir/parasitics/5_1_grt.spef

# ============================================================================
# Antennas
# ============================================================================
repair_antennas $route_antenna_diode -iterations $route_antenna_rounds -ratio_margin $route_antenna_margin
check_placement

# ============================================================================
# Detailed route
# ============================================================================
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -output_maze $build_dir/reports/route_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1

# Nets that the router lengthened can break the antenna rules again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $route_antenna_diode -ratio_margin $route_antenna_margin
    detailed_route \
        -output_drc $build_dir/reports/route_drc.rpt \
        -output_maze $build_dir/reports/route_maze.log \
        -verbose 1
}

# Pins near the limit, where a level asks for it
if {[info exists route_antenna_recheck] && $route_antenna_recheck} {
    source flow/antenna_recheck.tcl
}
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# ============================================================================
# Checkpoint
# ============================================================================
report_design_area
write_db  $build_dir/5_route.odb
write_sdc -no_timestamp $build_dir/5_route.sdc
