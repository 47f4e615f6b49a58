# ----------------------------------------------------------------------------
# finish.tcl : fill, supply connection, final database and netlist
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

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ============================================================================
# Fill and supplies
# ============================================================================
filler_placement $finish_fill_cells
check_placement
global_connect

# ============================================================================
# Checkpoint and netlist
# ============================================================================
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $finish_fill_cells $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# ============================================================================
# Reports
# ============================================================================
set block [ord::get_db_block]
set cells 0
set fill  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $finish_fill_cells} {
        incr fill
    } else {
        incr cells
    }
}
set report $build_dir/reports/finish.rpt
file delete $report
tee -file $report -append [list puts [format "placed cells without fill  %d" $cells]]
tee -file $report -append [list puts [format "fill cells                 %d" $fill]]
tee -file $report -append {report_design_area}
tee -file $report -append {report_cell_usage}
