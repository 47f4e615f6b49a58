# ----------------------------------------------------------------------------
# views.tcl : hand-off views of one corner
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
set source    [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "6_final"}]
set views_dir $build_dir/views
file mkdir $views_dir
set_thread_count $::env(THREADS)

# ============================================================================
# Read
# ============================================================================
# One corner a session: with several loaded, the timing model of the fast
# corner takes the slow clock to output, which hides hold misses above.
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

switch $corner {
    slow {
        read_liberty $stdcell_slow_lib
        foreach lib $sram_slow_libs {
            read_liberty $lib
        }
    }
    fast {
        read_liberty $stdcell_fast_lib
        foreach lib $sram_fast_libs {
            read_liberty $lib
        }
    }
    default {
        error "views: no corner named $corner"
    }
}

read_db $build_dir/$source.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ============================================================================
# Parasitics
# ============================================================================
# The kit's extraction rules hold one nominal model, scaled to the corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -res_factor $rc_scale($corner) -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
write_spef $views_dir/${design_name}_$corner.spef
read_spef $views_dir/${design_name}_$corner.spef

# ============================================================================
# Timing on extracted parasitics
# ============================================================================
set_propagated_clock [all_clocks]
set srams  [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set report $views_dir/${design_name}_$corner.timing.rpt
file delete $report
foreach command [list \
    {report_worst_slack -max -digits 3} \
    {report_tns -max -digits 3} \
    {report_worst_slack -min -digits 3} \
    {report_tns -min -digits 3} \
    {report_checks -path_delay max -group_path_count 5 -format end} \
    {report_checks -path_delay min -group_path_count 5 -format end} \
    [list report_checks -path_delay max -from $srams -format end] \
    [list report_checks -path_delay min -to $srams -format end] \
    {report_clock_skew} \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}] {
    tee -file $report -append $command
}

# ============================================================================
# Timing model
# ============================================================================
# The model must not carry the input driving cell, which the level above
# supplies, so the inputs are driven ideally. It counts from the clock pin,
# so the source latency is left out.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $views_dir/${design_name}_$corner.lib

# ============================================================================
# Abstract, netlist and constraints
# ============================================================================
# These do not depend on the corner and are written with the slow one.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    write_verilog -remove_cells $finish_fill_cells $views_dir/$design_name.v
    file copy -force $build_dir/$source.sdc $views_dir/$design_name.sdc
}
