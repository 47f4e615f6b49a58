# ----------------------------------------------------------------------------
# clock_figures.tcl : clock arrival, tree inventory and clock power
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
}
set database $::env(DATABASE)
set corner   $::env(CORNER)
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : ""}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# ============================================================================
# Read
# ============================================================================
# One corner a session. Without a SPEF the wires are the placement estimate
# of the flow, scaled to the corner as the flow scales them.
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
        error "clock_figures: no corner named $corner"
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
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    source flow/wire_rc.tcl
    set scale $rc_scale($corner)
    foreach {layer resistance capacitance} $wire_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $wire_via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    lassign $wire_signal_rc resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    lassign $wire_clock_rc resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "figures  $corner  database $database  parasitics $parasitics"

set block [ord::get_db_block]

# ============================================================================
# Tree inventory
# ============================================================================
# Every cell between the clk pin and the clock pins of registers and SRAMs,
# with its level in cell stages from the pin
set levels [dict create]
set sinks  0
set pending {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    lappend pending [list $iterm 1]
}
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item iterm level
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] ne "A" && [[$iterm getMTerm] getName] ne "CLK"} {
        incr sinks
        continue
    }
    set output ""
    foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output $candidate
        }
    }
    if {$output eq "" || [[$iterm getMTerm] getName] eq "CLK" && [$master getName] ne "sg13g2_slgcp_1"} {
        incr sinks
        continue
    }
    dict set levels [$inst getName] [list [$master getName] $level]
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend pending [list $load [expr {$level + 1}]]
        }
    }
}

set by_master [dict create]
set by_level  [dict create]
dict for {name entry} $levels {
    lassign $entry master level
    dict incr by_master $master
    dict incr by_level $level
}
puts [format "tree     cells %d  sinks %d  deepest level %d" [dict size $levels] $sinks \
    [tcl::mathfunc::max {*}[dict keys $by_level]]]
foreach master [lsort [dict keys $by_master]] {
    puts [format "tree     master %-16s %5d" $master [dict get $by_master $master]]
}
foreach level [lsort -integer [dict keys $by_level]] {
    puts [format "tree     level %2d  %5d" $level [dict get $by_level $level]]
}

# ============================================================================
# Clock arrival
# ============================================================================
# Midway between the early and late arrival (the derate splits them), from
# the clock edge at the pin, as in the integration notes
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late < -1e10 || $late > 1e10} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread {pins} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "clock_figures: no clock arrival at the pins"
    }
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

report_worst_slack -max -digits 3
set sram_pins {}
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sram_pins $pin
    } else {
        lappend register_pins $pin
    }
}
set port [arrival [sta::find_pin clk]]
lassign [spread $register_pins] count low mean high
puts [format "arrival  %-4s registers %d  min %.3f  mean %.3f  max %.3f  spread %.3f ns" $corner $count \
    [expr {$low - $port}] [expr {$mean - $port}] [expr {$high - $port}] [expr {$high - $low}]]
set register_mean $mean
lassign [spread $sram_pins] count low mean high
puts [format "arrival  %-4s SRAM pins %d  min %.3f  mean %.3f  max %.3f  advance %.3f ns" $corner $count \
    [expr {$low - $port}] [expr {$mean - $port}] [expr {$high - $port}] [expr {$register_mean - $mean}]]

# ============================================================================
# Clock power
# ============================================================================
# With the workload's activity, by part of the tree. Cells of the tree that
# the activity does not name take the activity that the tool propagates.
if {$activity ne ""} {
    namespace eval ::so {}
    source $activity
    set parts [dict create]
    set total 0.0
    dict for {name entry} $levels {
        lassign $entry master level
        set inst [get_cells [string map {\\ {}} $name]]
        set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
        switch -glob -- $name {
            ctree_feeder*       { set part feeder }
            ctree_sram*         { set part sram_branch }
            sram_clock_delay*   { set part delay }
            sram_clock*         { set part sram_branch }
            gate_clock_delay*   { set part delay }
            register_clock_delay* { set part delay }
            clock_leaf_buffer*  { set part leaf }
            clkbuf*             { set part builder }
            ctree_*_l1_*        { set part leaf }
            ctree_*_l2_*        { set part branch }
            ctree_*_drive       { set part gate_drive }
            ctree_*_t*          { set part tap }
            ctree_*             { set part trunk }
            default {
                set part [expr {$master eq "sg13g2_slgcp_1" ? "gates" : "other"}]
            }
        }
        dict set parts $part [expr {[dict exists $parts $part] ? [dict get $parts $part] + $power : $power}]
        set total [expr {$total + $power}]
    }
    foreach part [lsort [dict keys $parts]] {
        puts [format "power    %-12s %8.3f mW" $part [expr {1e3 * [dict get $parts $part]}]]
    }
    puts [format "power    tree total   %8.3f mW" [expr {1e3 * $total}]]
    report_power
}
