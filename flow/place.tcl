# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, spares, repair
# ----------------------------------------------------------------------------
source flow/settings.tcl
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

read_db $build_dir/2_floorplan.odb
read_sdc constraints/func.sdc

source flow/wire_rc.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer
set_dont_use $synth_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM capture registers
# ============================================================================
# Each flip-flop that takes an SRAM output directly is set in the rows in
# front of the macro, under its output pin, so that the read path has no
# wire to speak of. Neighbouring bits alternate between two rows because the
# pins are closer than a scan flip-flop is wide. They stay fixed through
# global placement and are released to the legalizer after it.
set core       [$block getCoreArea]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign $floorplan_macro_halo halo_x halo_y
set halo_y [expr {round($halo_y * $dbu)}]

set capture_flops {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set facing_south [expr {[$box yMax] == [$core yMax]}]

    set captures {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set flop [$load getInst]
            if {![regexp {^sg13g2_s?df} [[$flop getMaster] getName]]} continue
            set pin [$iterm getBBox]
            lappend captures [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $flop]
        }
    }

    set order 0
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x flop
        set width [[$flop getMaster] getWidth]
        set x [expr {$pin_x - $width / 2 - [$core xMin]}]
        set x [expr {[$core xMin] + max(0, $x / $site_width * $site_width)}]
        set x [expr {min($x, [$core xMax] - $width)}]
        set row [expr {$order % $place_capture_rows}]
        if {$facing_south} {
            set rows_below [expr {([$box yMin] - $halo_y - [$core yMin]) / $row_height}]
            set y [expr {[$core yMin] + ($rows_below - 1 - $row) * $row_height}]
        } else {
            set rows_above [expr {([$box yMax] + $halo_y - [$core yMin] + $row_height - 1) / $row_height}]
            set y [expr {[$core yMin] + ($rows_above + $row) * $row_height}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend capture_flops $flop
        incr order
    }
}
puts "capture registers set in front of the SRAMs: [llength $capture_flops]"

# ============================================================================
# Global placement
# ============================================================================
# The density cap spreads the crossbar, lanes and tree out of the centre of
# the band, where the data paths from both rows meet.
global_placement -density $place_density -routability_driven -timing_driven

foreach flop $capture_flops {
    $flop setPlacementStatus PLACED
}

# ============================================================================
# Scan chains
# ============================================================================
set scan_chain_file $build_dir/scan_chains.txt
source flow/scan_stitch.tcl

# ============================================================================
# Tie sharing
# ============================================================================
# Ahead of the spare cells, whose ties stay their own
source flow/tie_share.tcl

# ============================================================================
# Spare cells
# ============================================================================
# Spare groups sit along the band, alternating above and below its centre.
# Inputs are tied low, the flip-flop reset is tied high and its clock is the
# block clock, so that the tree reaches it.
set core    [$block getCoreArea]
set band_lx [expr {double([$core xMin]) / $dbu}]
set band_ux [expr {double([$core xMax]) / $dbu}]
set band_ly [expr {double([$core yMin]) / $dbu}]
set band_uy [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($band_ly + $band_uy) / 2.0}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$center < $core_middle} {
        set band_ly [expr {max($band_ly, double([$box yMax]) / $dbu)}]
    } else {
        set band_uy [expr {min($band_uy, double([$box yMin]) / $dbu)}]
    }
}
set band_height [expr {$band_uy - $band_ly}]
set clock_net [$block findNet clk]

set spare_names {}
for {set group 0} {$group < $place_spare_sites} {incr group} {
    set x [expr {$band_lx + ($group + 0.5) * ($band_ux - $band_lx) / $place_spare_sites}]
    set y [expr {$band_ly + $band_height * (($group % 2) ? 0.3 : 0.7)}]

    set tie_count 0
    set tie_loads 8
    foreach cell $place_spare_cells {
        set name spare_${group}_$cell
        set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + double([[$db findMaster $cell] getWidth]) / $dbu}]
        lappend spare_names $name

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            switch [$mterm getName] {
                CLK {
                    $iterm connect $clock_net
                }
                RESET_B {
                    set high_name spare_${group}_tie_high
                    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] $high_name]
                    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                    $tie setPlacementStatus PLACED
                    set high_net [odb::dbNet_create $block ${high_name}_net]
                    [$tie findITerm L_HI] connect $high_net
                    $iterm connect $high_net
                }
                default {
                    if {$tie_loads == 8} {
                        set low_name spare_${group}_tie_low_$tie_count
                        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] $low_name]
                        $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                        $tie setPlacementStatus PLACED
                        set low_net [odb::dbNet_create $block ${low_name}_net]
                        [$tie findITerm L_LO] connect $low_net
                        incr tie_count
                        set tie_loads 0
                    }
                    $iterm connect $low_net
                    incr tie_loads
                }
            }
        }
    }
}
global_connect

# Spare gates stay as they are. Spare flip-flops are left free for the tree.
foreach name $spare_names {
    if {![string match *dfrbpq* $name]} {
        set_dont_touch [get_cells $name]
    }
}

# ============================================================================
# Scan enable tree
# ============================================================================
source flow/scan_enable.tcl

# ============================================================================
# Port buffers
# ============================================================================
# Repair passes over nets held by case analysis, so the test mode tree is
# built with the input free and the mode is restored after. The scan enable
# tree is held, and its root is the port's buffer.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# After stitching, so that the scan ports get their buffers too
buffer_ports -inputs -outputs

# ============================================================================
# Repair and legalization
# ============================================================================
estimate_parasitics -placement
# Margins leave room for the wire that routing adds.
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin

# ============================================================================
# Shift mode repair
# ============================================================================
# The scan enable is timed only in the shift mode, from the falling edge of
# the clock. The functional constraints give way to the shift ones while the
# tree is freed and repaired for setup, and are read back after. Deleting
# the clock also drops the port delays that refer to it.
delete_clock -all
read_sdc constraints/shift.sdc
unset_dont_touch [get_nets $enable_nets]
estimate_parasitics -placement
repair_timing -setup -setup_margin $scan_enable_setup_margin -verbose

set report $build_dir/reports/place_shift_timing.rpt
file delete $report
foreach command [list \
    {report_worst_slack -max -digits 3} \
    [list report_checks -path_delay max -from [get_ports scan_en] -format full -fields {fanout capacitance slew} -digits 3] \
    [list report_checks -path_delay max -from [get_ports {scan_in[*]}] -format end -digits 3] \
    [list report_checks -path_delay max -to [get_ports {scan_out[*]}] -format end -digits 3]] {
    tee -file $report -append $command
}

# The functional constraints leave rst_n free, and set the test inputs back
# to 0.
delete_clock -all
unset_case_analysis [get_ports rst_n]
read_sdc constraints/func.sdc

detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement

set srams        [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set flops        [get_cells -filter "ref_name =~ sg13g2_*df*"]
set accumulator  [get_cells beam_accumulator.accumulator*]
set feed_inputs  [get_ports {feed_in_valid feed_in_type feed_in_last feed_in_data[*]}]
set beam_outputs [get_ports {beam_out_valid beam_out_type beam_out_last beam_out_beam[*] beam_out_data[*]}]
set path_report  {-path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3}

set report $build_dir/reports/place_timing.rpt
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
    [list report_checks {*}$path_report -from [get_ports rst_n]] \
    [list report_checks {*}$path_report -to [get_ports {scan_out[*]}]] \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    {report_cell_usage}] {
    tee -file $report -append $command
}

# ============================================================================
# Checkpoint
# ============================================================================
write_db  $build_dir/3_place.odb
write_sdc -no_timestamp $build_dir/3_place.sdc
