# ----------------------------------------------------------------------------
# integration_figures.tcl : figures of the integration notes
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
}
set database $::env(DATABASE)
set corner   $::env(CORNER)
set chains   $::env(CHAINS)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# ============================================================================
# Read
# ============================================================================
# One corner a session, as for the timing models. The kit's extraction rules
# hold one nominal model, which the slow and fast corners scale.
switch $corner {
    slow {
        set stdcell_lib $stdcell_slow_lib
        set sram_libs   $sram_slow_libs
        set rc          $rc_scale(slow)
    }
    typ {
        set stdcell_lib $stdcell_typ_lib
        set sram_libs   {}
        foreach master $sram_masters {
            lappend sram_libs $kit_root/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
        }
        set rc [expr {[info exists rc_scale(typ)] ? $rc_scale(typ) : 1.0}]
    }
    fast {
        set stdcell_lib $stdcell_fast_lib
        set sram_libs   $sram_fast_libs
        set rc          $rc_scale(fast)
    }
    default {
        error "integration_figures: no corner named $corner"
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

puts "database $database"
puts "corner   $corner ([file tail $stdcell_lib])"

# ============================================================================
# Outline
# ============================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
puts [format "die      %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
puts [format "core     %.2f %.2f to %.2f %.2f um" \
    [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# ============================================================================
# Signal pins
# ============================================================================
# Position is the centre of the pin shape, from the south-west die corner.
proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set buses {}
set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge  [edge_of $box]
            set layer [[$box getTechLayer] getName]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set along [expr {$edge in {north south} ? $x : $y}]
            set name [$bterm getName]
            dict lappend edges $edge [list $along $name $layer $x $y \
                [format "%.2f x %.2f" [microns [$box getDX]] [microns [$box getDY]]]]
            if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
                set base $name
                set bit 0
            }
            dict lappend buses [list $edge $base] [list $bit $along]
        }
    }
}

# Every pin, along each edge from its west or south end
foreach edge {north south west east} {
    if {![dict exists $edges $edge]} {
        puts [format "edge     %-5s 0 pins" $edge]
        continue
    }
    set pins [lsort -real -index 0 [dict get $edges $edge]]
    foreach pin $pins {
        lassign $pin along name layer x y size
        puts [format "pin      %-5s %-20s %-6s %9.3f %8.3f  %s" $edge $name $layer $x $y $size]
    }
    set steps {}
    foreach this [lrange $pins 1 end] previous [lrange $pins 0 end-1] {
        lappend steps [format %.2f [expr {[lindex $this 0] - [lindex $previous 0]}]]
    }
    puts [format "edge     %-5s %d pins on %s  from %.3f to %.3f  steps %s" $edge [llength $pins] \
        [lsort -unique [lmap pin $pins {lindex $pin 2}]] [lindex $pins 0 0] [lindex $pins end 0] \
        [lsort -real -unique $steps]]
}

# Span of each bus, and whether its bits lie in order along the edge
dict for {key bits} $buses {
    lassign $key edge base
    set by_bit   [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    set in_order [expr {$by_bit eq [lsort -real -increasing $by_bit] ||
                        $by_bit eq [lsort -real -decreasing $by_bit]}]
    puts [format "bus      %-5s %-16s %2d  from %9.3f to %9.3f  %s" $edge $base [llength $bits] \
        [tcl::mathfunc::min {*}$by_bit] [tcl::mathfunc::max {*}$by_bit] \
        [expr {[llength $bits] == 1 ? "" : ($in_order ? "bits in order" : "bits not in order")}]]
}

# ============================================================================
# Supply pins
# ============================================================================
foreach net_name {VDD VSS} {
    set layers {}
    set centres {}
    set widths {}
    set bottoms {}
    set tops {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers  [[$box getTechLayer] getName]
            lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend widths  [format %.2f [microns [$box getDX]]]
            lappend bottoms [microns [$box yMin]]
            lappend tops    [microns [$box yMax]]
        }
    }
    set shapes  [llength $centres]
    set centres [lsort -real -unique $centres]
    set steps {}
    foreach this [lrange $centres 1 end] previous [lrange $centres 0 end-1] {
        lappend steps [format %.2f [expr {$this - $previous}]]
    }
    puts [format "supply   %-3s %s  %d stripes (%d shapes)  width %s  x %.2f to %.2f  pitch %s  y %.2f to %.2f" \
        $net_name [lsort -unique $layers] [llength $centres] $shapes [lsort -unique $widths] \
        [lindex $centres 0] [lindex $centres end] [lsort -unique $steps] \
        [tcl::mathfunc::min {*}$bottoms] [tcl::mathfunc::max {*}$tops]]
}

# ============================================================================
# Layers in use
# ============================================================================
# Layers of the routed signal and clock wires and of the supply wires, and
# the count of metal fill shapes, which excludes the standard-cell fill.
set wire_points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
set signal_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $wire_points} {
            dict incr signal_layers [[$decoder getLayer] getName]
        }
    }
}
puts "layers   signal wires on [lsort [dict keys $signal_layers]]"

set supply_layers {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict incr supply_layers [[$box getTechLayer] getName]
        }
    }
}
puts "layers   supply wires on [lsort [dict keys $supply_layers]]"
puts "layers   metal fill shapes: [llength [$block getFills]]"

# ============================================================================
# Scan chains
# ============================================================================
set lengths {}
set file [open $chains]
foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    dict incr lengths [lindex $line 0]
}
close $file
set total 0
foreach chain [lsort -integer [dict keys $lengths]] {
    puts [format "chain    %d  %d flip-flops" $chain [dict get $lengths $chain]]
    incr total [dict get $lengths $chain]
}
puts "chains   [dict size $lengths], $total flip-flops"

# ============================================================================
# Parasitics
# ============================================================================
# The flow's own parasitics of the corner are read when SPEF names them.
# Otherwise the block is extracted here as the views were at the figures'
# run, with the kit's nominal rules scaled for the corner.
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
} else {
    set work_dir $::env(WORK_DIR)
    file mkdir $work_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    adjust_rc -res_factor 1.0 -cc_factor $rc -gndc_factor $rc
    set spef $work_dir/${design_name}_$corner.spef
    write_spef $spef
    puts "parasitics extracted with RC scale $rc"
}
read_spef $spef
puts "parasitics $spef"

# ============================================================================
# Clock arrival
# ============================================================================
# Arrival of the rising edge at a pin, midway between early and late (the
# derate splits them), in ns from the clock edge at the source.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late < -1e10 || $late > 1e10} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Count, minimum, mean and maximum of the arrivals at some pins
proc spread {pins} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set sram_pins {}
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sram_pins $pin
    } else {
        lappend register_pins $pin
    }
}

# Insertion delay is counted from the clk pin
set port_arrival [arrival [sta::find_pin clk]]
lassign [spread $register_pins] count low mean high
puts [format "clock    %-4s clk pin %.3f ns" $corner $port_arrival]
puts [format "clock    %-4s registers %d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" $corner \
    $count [expr {$low - $port_arrival}] [expr {$mean - $port_arrival}] [expr {$high - $port_arrival}] \
    [expr {$high - $low}]]
set register_mean $mean
lassign [spread $sram_pins] count low mean high
puts [format "clock    %-4s SRAM pins %d  insertion min %.3f mean %.3f max %.3f ns  advance %.3f ns" $corner \
    $count [expr {$low - $port_arrival}] [expr {$mean - $port_arrival}] [expr {$high - $port_arrival}] \
    [expr {$register_mean - $mean}]]
report_net -digits 4 clk

# ============================================================================
# Power
# ============================================================================
# Total, clock network, SRAMs and leakage of the design, in mW. The tool
# lists internal, switching, leakage and total power for the whole design,
# then for the sequential, combinational, clock, macro and pad groups.
proc power_line {label} {
    set power   [sta::design_power [sta::cmd_scene]]
    set leakage [lindex $power 2]
    set total   [lindex $power 3]
    set clock   [lindex $power 15]
    set macro   [lindex $power 19]
    puts [format "power    %-4s %-26s total %7.2f  clock %6.2f  SRAM %6.2f  leakage %6.3f mW" \
        $::corner $label [expr {1e3 * $total}] [expr {1e3 * $clock}] [expr {1e3 * $macro}] \
        [expr {1e3 * $leakage}]]
}

# Functional mode without activity: the inputs toggle in one cycle in ten and
# the tool carries that through the logic. Only its ratio between corners is
# used, to scale the workload figure that sign-off measures at the typical
# corner.
power_line "func vectorless"

# Shift mode at 50 MHz. The scan inputs toggle in half the cycles and their
# data pass down the chains. The case analysis holds the SRAM enables low, as
# the wrappers do while scan_en is high.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
create_clock -name clk -period 20.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_power_activity -input -activity 0.5 -duty 0.5
power_line "shift, scan data 0.5"
