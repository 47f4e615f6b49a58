# ----------------------------------------------------------------------------
# stage_timing.tcl : worst slacks of one stage, mode and corner
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set_thread_count $::env(THREADS)

# ============================================================================
# Read
# ============================================================================
# One corner a session, as sign-off times it
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

set sram_typ_libs {}
foreach master $sram_masters {
    lappend sram_typ_libs $kit_root/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

define_corners $corner
read_liberty -corner $corner [set stdcell_${corner}_lib]
foreach lib [set sram_${corner}_libs] {
    read_liberty -corner $corner $lib
}

read_db $build_dir/$stage.odb

# ============================================================================
# Parasitics
# ============================================================================
# The ones the flow judged the stage by: estimates written by the stage
# itself, or the extraction of the routed database.
set spef [string map [list CORNER $corner] $::env(SPEF)]
if {![file exists $spef]} {
    error "stage timing: no parasitics for $stage at $corner ($spef)"
}
read_spef -corner $corner $spef

# After the parasitics, so that the port budgets count from the mean
# register arrival on the wires of this stage
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# ============================================================================
# Report
# ============================================================================
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
set line [format "%-8s %-6s %-5s setup %8.3f hold %8.3f" $stage $mode $corner $setup $hold]
puts $line

file mkdir $build_dir/reports/stage_timing
set report [open $build_dir/reports/stage_timing/${stage}_${mode}_$corner.rpt w]
puts $report $line
close $report
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
