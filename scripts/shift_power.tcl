# ----------------------------------------------------------------------------
# shift_power.tcl : scan shift power from a simulated pattern
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set database $::env(DATABASE)
set corner   $::env(CORNER)
set spef     $::env(SPEF)
set activity $::env(ACTIVITY)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# ============================================================================
# Read
# ============================================================================
switch $corner {
    slow {
        set stdcell_lib $stdcell_slow_lib
        set sram_libs   $sram_slow_libs
    }
    typ {
        set stdcell_lib $stdcell_typ_lib
        set sram_libs   {}
        foreach master $sram_masters {
            lappend sram_libs $kit_root/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
        }
    }
    fast {
        set stdcell_lib $stdcell_fast_lib
        set sram_libs   $sram_fast_libs
    }
    default {
        error "shift_power: no corner named $corner"
    }
}
foreach file [list $database $spef $activity] {
    if {![file readable $file]} {
        error "shift_power: cannot read $file"
    }
}

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $stdcell_lib
foreach lib $sram_libs {
    read_liberty $lib
}

read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

puts "database $database"
puts "corner   $corner ([file tail $stdcell_lib])"
puts "parasitics $spef"

# ============================================================================
# Shift mode
# ============================================================================
# The case analysis and clock of the shift line of the integration figures
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
create_clock -name clk -period 20.0 [get_ports clk]
set_propagated_clock [all_clocks]

# ============================================================================
# Power and activity by group
# ============================================================================
# The tool lists internal, switching, leakage and total power for the whole
# design, then for the sequential, combinational, clock, macro and pad groups.
proc power_line {label} {
    set power [sta::design_power [sta::cmd_scene]]
    set values {}
    foreach index {3 15 19 7 11 2} {
        lappend values [expr {1e3 * [lindex $power $index]}]
    }
    puts [format "power    %-4s %-10s total %7.2f  clock %6.2f  SRAM %6.2f  sequential %6.2f  combinational %6.2f  leakage %6.3f mW" \
        $::corner $label {*}$values]
}

# Mean transitions in one 20 ns shift cycle at the pins of each kind. A
# buffer whose output carries the clock counts as tree.
proc activity_line {label} {
    set groups {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        switch -glob $master {
            sg13g2_sdf*                                          { set kind flop }
            sg13g2_slgcp*                                        { set kind gate }
            RM_IHPSG13_*                                         { set kind SRAM }
            sg13g2_fill* - sg13g2_decap* - sg13g2_tie* - sg13g2_antenna* { continue }
            default                                              { set kind logic }
        }
        set pins [get_pins -of_objects $inst]
        if {$kind eq "logic"} {
            foreach pin $pins {
                if {[get_property $pin direction] eq "output" && [get_property $pin clocks] ne ""} {
                    set kind tree
                }
            }
        }
        foreach pin $pins {
            set direction [get_property $pin direction]
            if {$kind in {flop gate}} {
                set key "$kind [get_property $pin lib_pin_name]"
            } else {
                set key "$kind $direction"
            }
            dict lappend groups $key [lindex [get_property $pin activity] 0]
        }
    }
    foreach key [lsort [dict keys $groups]] {
        set densities [dict get $groups $key]
        puts [format "activity %-4s %-10s %-14s pins %6d  transitions per cycle mean %6.3f  max %7.3f" \
            $::corner $label $key [llength $densities] \
            [expr {20e-9 * [tcl::mathop::+ {*}$densities] / [llength $densities]}] \
            [expr {20e-9 * [tcl::mathfunc::max {*}$densities]}]]
    }
    foreach port {scan_en scan_mode rst_n scan_in[0]} {
        lassign [get_property [get_ports $port] activity] density duty origin
        puts [format "activity %-4s %-10s port %-9s transitions per cycle %6.3f  (%s)" \
            $::corner $label $port [expr {20e-9 * $density}] $origin]
    }
}

# ============================================================================
# Vectorless
# ============================================================================
set_power_activity -input -activity 0.5 -duty 0.5
report_power -digits 3
power_line "vectorless"
activity_line "vectorless"
unset_power_activity -input

# ============================================================================
# Simulated pattern
# ============================================================================
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "shift_activity_tb/dut"}]
read_vcd -scope $scope $activity
report_activity_annotation

# Annotation
# Every standard-cell output of the database is a port of a cell of the
# simulated netlist, so a full name match annotates each of them from the
# dump, or from the clock for the tree. The limit passes a few dozen strays
# and fails any scope or class of names that does not match. The tool takes
# no dump activity on the SRAM outputs, so they are counted apart and must
# read no transition, because the enables are held low while shifting.
set cell_drivers 0
set bare {}
set sram_outputs 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        lassign [get_property [sta::find_pin $pin_name] activity] density duty origin
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            incr sram_outputs
            if {$density != 0.0} {
                error "shift_power: SRAM output $pin_name switches ($density per s) while shifting"
            }
        } else {
            incr cell_drivers
            if {$origin ni {vcd clock}} {
                lappend bare "$pin_name ($origin)"
            }
        }
    }
}
set annotated_share [expr {$cell_drivers ? double($cell_drivers - [llength $bare]) / $cell_drivers : 0.0}]
puts [format "annotation  %d cell-driven nets, %d not annotated, %.3f %% annotated; %d SRAM outputs idle" \
    $cell_drivers [llength $bare] [expr {100.0 * $annotated_share}] $sram_outputs]
foreach pin_name [lrange $bare 0 19] {
    puts "not annotated  $pin_name"
}
set annotation_minimum 0.999
if {$annotated_share < $annotation_minimum} {
    error [format "shift_power: %.3f %% of the cell-driven nets annotated from %s, below %.1f %%" \
        [expr {100.0 * $annotated_share}] $activity [expr {100.0 * $annotation_minimum}]]
}

report_power -digits 3
power_line "simulated"
activity_line "simulated"
