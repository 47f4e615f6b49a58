# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the signed-off database
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $::env(BUILD_DIR)
set step      $::env(VIEWS_STEP)
set source    [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "6_1_eco"}]
set views_dir $build_dir/views
file mkdir $views_dir/reports
set_thread_count $::env(THREADS)

# Typical libraries
set sram_typ_libs   {}
foreach master $sram_masters {
    lappend sram_typ_libs $kit_root/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

set corner_libs(slow) [list $stdcell_slow_lib {*}$sram_slow_libs]
set corner_libs(typ)  [list $stdcell_typ_lib {*}$sram_typ_libs]
set corner_libs(fast) [list $stdcell_fast_lib {*}$sram_fast_libs]

# Slew at every input while the timing model is written (ns), the clock
# slew that the tree was planned for
set views_input_slew 0.15

# Header lines ahead of a written view, in the view's comment style
proc add_header {file lines {open_mark "#"} {close_mark ""}} {
    set input [open $file r]
    set text [read $input]
    close $input
    set output [open $file w]
    foreach line $lines {
        puts $output [string trimright "$open_mark $line $close_mark"]
    }
    puts -nonewline $output $text
    close $output
}

# ============================================================================
# Read
# ============================================================================
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

switch $step {
    abstract {
        read_db $build_dir/$source.odb
    }
    constraints {
        # The port budgets refer to the register nearest the mean clock
        # arrival. With all three corners loaded, one register serves them all.
        define_corners slow typ fast
        foreach corner {slow typ fast} {
            foreach lib $corner_libs($corner) {
                read_liberty -corner $corner $lib
            }
        }
        read_db $build_dir/$source.odb
        foreach corner {slow typ fast} {
            read_spef -corner $corner $views_dir/${design_name}_$corner.spef
        }
    }
    model {
        # One corner a session: with several loaded, the model of the fast
        # corner takes the slow clock to output, which hides hold misses above.
        set corner $::env(CORNER)
        if {![info exists corner_libs($corner)]} {
            error "views: no corner named $corner"
        }
        foreach lib $corner_libs($corner) {
            read_liberty $lib
        }
        read_db $build_dir/$source.odb
        read_spef $views_dir/${design_name}_$corner.spef
    }
    gds {
    }
    default {
        error "views: no step named $step"
    }
}

# ============================================================================
# Layout
# ============================================================================
# The stream writer dates the library and every cell, so two streams of one
# layout differ. The copy takes the dates as zero and is otherwise the same.
if {$step eq "gds"} {
    set input [open $build_dir/$source.gds rb]
    set data [read $input]
    close $input
    set gds $views_dir/$design_name.gds
    set output [open $gds.tmp wb]
    set zero [binary format Su12 {0 0 0 0 0 0 0 0 0 0 0 0}]
    set size [string length $data]
    set offset 0
    set copied 0
    set dated 0
    while {$offset < $size} {
        binary scan $data @${offset}SuSu length type
        if {$length < 4} {
            error "views: GDS record of length $length at byte $offset of $source.gds"
        }
        # BGNLIB and BGNSTR each hold two dates of six words
        if {($type == 0x0102 || $type == 0x0502) && $length == 28} {
            puts -nonewline $output [string range $data $copied [expr {$offset + 3}]]
            puts -nonewline $output $zero
            set copied [expr {$offset + 28}]
            incr dated
        }
        incr offset $length
    }
    puts -nonewline $output [string range $data $copied end]
    close $output
    file rename -force $gds.tmp $gds
    puts "views: $gds, $dated dates cleared"
}

# ============================================================================
# Abstract
# ============================================================================
if {$step eq "abstract"} {
    set lef $views_dir/$design_name.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Gate and diffusion area of each cell pin, the largest over its layers
    array set gate_area {}
    array set diff_area {}
    foreach cell_lef [list $stdcell_lef {*}$sram_lefs] {
        set input [open $cell_lef r]
        set macro ""
        set pin ""
        while {[gets $input line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
                continue
            }
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin] || $pin eq ""} {
                continue
            }
            if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
                continue
            }
            if {![regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} {
                continue
            }
            set key $macro/$pin
            set table [expr {$kind eq "GATE" ? "gate_area" : "diff_area"}]
            if {![info exists ${table}($key)] || $area > [set ${table}($key)]} {
                set ${table}($key) $area
            }
        }
        close $input
    }

    # Areas on the net of each signal pin. The abstract writer leaves them
    # out, so the chip's antenna check would see no gate behind the pins.
    set block [ord::get_db_block]
    array set antenna_lines {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diff 0.0
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
                if {[info exists gate_area($key)]} {
                    set gate [expr {$gate + $gate_area($key)}]
                }
                if {[info exists diff_area($key)]} {
                    set diff [expr {$diff + $diff_area($key)}]
                }
            }
        }
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        set lines {}
        if {$diff > 0} {
            lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
        }
        if {$gate > 0} {
            lappend lines "    ANTENNAMODEL OXIDE1 ;"
            lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
        }
        set antenna_lines([$bterm getName]) $lines
    }

    set input [open $lef r]
    set text [split [read $input] "\n"]
    close $input
    set output [open $lef w]
    set pin ""
    set added 0
    foreach line $text {
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        puts $output $line
        if {[regexp {^\s*USE SIGNAL ;} $line] && [info exists antenna_lines($pin)]} {
            foreach antenna $antenna_lines($pin) {
                puts $output $antenna
            }
            incr added
        }
    }
    close $output
    if {$added != [array size antenna_lines]} {
        error "views: antenna figures for [array size antenna_lines] signal pins, $added placed in $lef"
    }
    add_header $lef [list \
        "[file tail $lef] : abstract of $design_name, written by flow/views.tcl from $source" \
        "Antenna areas of each signal pin are the sums over the cells on its net."]

    # Netlists, one with supply connections for LVS
    set netlist $views_dir/$design_name.v
    write_verilog -remove_cells $finish_fill_cells $netlist
    add_header $netlist [list "[file tail $netlist] : netlist of $design_name, written by flow/views.tcl from $source"] "//"

    set netlist $views_dir/${design_name}_supply.v
    write_verilog -include_pwr_gnd -remove_cells $finish_fill_cells $netlist
    add_header $netlist [list \
        "[file tail $netlist] : netlist of $design_name with supplies, written by flow/views.tcl from $source" \
        "Fill cells are left out because they hold no devices."] "//"
}

# ============================================================================
# Constraints
# ============================================================================
if {$step eq "constraints"} {
    set mode $::env(MODE)
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc

    set sdc $views_dir/${design_name}_$mode.sdc
    write_sdc -no_timestamp $sdc
    add_header $sdc [list \
        "[file tail $sdc] : $mode mode constraints of $design_name, written by flow/views.tcl" \
        "from constraints/$mode.sdc on $source. Port budgets refer to the register clock pin" \
        "nearest the mean clock arrival at the slow, typ and fast corners, named below."]
}

# ============================================================================
# Timing model
# ============================================================================
if {$step eq "model"} {
    set mode $::env(MODE)
    set ::clock_tree_built 1

    # The level above supplies the input drivers, the output loads, its own
    # uncertainty and its own derate, so the model is written without them.
    # They are applied again after it, for the report.
    set boundary_commands {set_driving_cell set_load set_clock_uncertainty set_timing_derate}
    set input [open $views_dir/${design_name}_$mode.sdc r]
    set constraints [read $input]
    close $input
    set model_constraints $views_dir/reports/model_${mode}_$corner.sdc
    set output [open $model_constraints w]
    set boundary {}
    foreach line [split $constraints "\n"] {
        if {[lindex [split $line] 0] in $boundary_commands} {
            lappend boundary $line
        } else {
            puts $output $line
        }
    }
    close $output
    read_sdc $model_constraints
    set_input_transition $views_input_slew [all_inputs]
    set_clock_latency -source 0 [all_clocks]

    # rst_n is asynchronous at the edge, and its bound inside (set_max_delay
    # to the synchronizer) has no Liberty form. The writer would make it a
    # setup arc against clk, so the model leaves it untimed.
    set_false_path -from [get_ports rst_n]

    # Model
    # It is written before any other timing of the session, because the
    # writer was seen to keep arrivals from before a change of derate or load.
    set library ${design_name}_${mode}_$corner
    set lib $views_dir/$library.lib
    write_timing_model -library_name $library -cell_name $design_name $lib

    # The writer makes the supply ports timing inputs. They become supply
    # pins at the corner's voltage.
    set input [open $lib r]
    set text [read $input]
    close $input
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
        error "views: no nominal voltage in $lib"
    }
    set supplies [format "  voltage_map (VDD, %.2f);\n  voltage_map (VSS, 0.00);\n" $voltage]
    regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$supplies" text
    foreach {name type} {VDD primary_power VSS primary_ground} {
        set pattern "pin\\(\"$name\"\\) \\{\[^\}\]*\\}"
        set replacement "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }"
        if {![regsub $pattern $text $replacement text]} {
            error "views: no supply pin $name in $lib"
        }
    }
    regsub {comment\s*:\s*"";} $text "comment : \"timing model of $design_name, $mode mode, $corner corner\";" text
    set output [open $lib w]
    puts -nonewline $output $text
    close $output
    add_header $lib [list \
        "[file tail $lib] : $mode mode timing model of $design_name at the $corner corner," \
        "written by flow/views.tcl from $source with its extracted parasitics." \
        "Delays are nominal for the corner, without OCV derate or clock uncertainty." \
        "Setup and hold are taken at an input slew of $views_input_slew ns and no input driver," \
        "output tables from no load beyond the port's own. rst_n is left untimed."] "/*" "*/"

    # Clock insertion at the registers and at the SRAM clock pins, from the
    # clock pin with the model's input slew
    sta::worst_slack_cmd max
    set register_times {}
    set sram_times {}
    set sram_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach analysis {min max} {
            set paths [$vertex path_iterator rise $analysis]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[string match "*^ (clock prop*" [$path tag]]} {
                    lappend times [$path arrival]
                }
            }
            $paths finish
        }
        if {![llength $times]} continue
        set time [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
        if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
            lappend sram_times $time
            lappend sram_pins [list [get_full_name $pin] $time]
        } else {
            lappend register_times $time
        }
    }
    set report $views_dir/reports/clock_${mode}_$corner.rpt
    set output [open $report w]
    puts $output [format "%-10s %6s %9s %9s %9s %9s" pins count "min ns" "mean ns" "max ns" "skew ns"]
    foreach {group times} [list registers $register_times srams $sram_times] {
        if {![llength $times]} {
            error "views: no clock arrival at the $group"
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean($group) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $output [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $times] \
            $low $mean($group) $high [expr {$high - $low}]]
    }

    # Advance of each SRAM clock pin on the mean register arrival
    puts $output ""
    puts $output [format "%-58s %9s %9s" "SRAM clock pin" "ns" "advance"]
    foreach entry [lsort -index 0 $sram_pins] {
        lassign $entry name time
        puts $output [format "%-58s %9.3f %9.3f" $name $time [expr {$mean(registers) - $time}]]
    }
    close $output

    # Sign-off conditions again, for the report
    foreach line $boundary {
        eval $line
    }

    # Timing on extracted parasitics
    set srams  [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
    set report $views_dir/reports/timing_${mode}_$corner.rpt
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
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}] {
        tee -file $report -append $command
    }
}
