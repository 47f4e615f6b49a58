# ----------------------------------------------------------------------------
# place_repair.tcl : functional setup repair at placement
# ----------------------------------------------------------------------------
# Runs after the shared placement stage, on the design in memory. That stage
# repairs only the electrical limits and the shift mode, which served at
# 7.27 ns but leaves the tree stage too much to mend at 6.666 ns.

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -verbose

detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
set report $build_dir/reports/place_repair_timing.rpt
file delete $report
foreach command [list \
    {report_worst_slack -max -digits 3} \
    {report_tns -max -digits 3} \
    {report_design_area} \
    [list report_checks {*}$path_report -from $flops -to $flops] \
    [list report_checks {*}$path_report -from $accumulator -to $accumulator] \
    [list report_checks {*}$path_report -from $srams] \
    [list report_checks {*}$path_report -to $srams] \
    [list report_checks {*}$path_report -from $feed_inputs] \
    [list report_checks {*}$path_report -to [get_ports feed_in_ready]] \
    [list report_checks {*}$path_report -from [get_ports beam_out_ready]] \
    [list report_checks {*}$path_report -to $beam_outputs] \
    {report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 3} \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    {report_cell_usage}] {
    tee -file $report -append $command
}

# ============================================================================
# Checkpoint
# ============================================================================
write_db  $build_dir/3_place.odb
write_sdc -no_timestamp $build_dir/3_place.sdc
