# ----------------------------------------------------------------------------
# census_w512.tcl : path classes of revision 1.2 for W512
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
}
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set corner    [setting CORNER slow]
set database  [setting DATABASE build/r1_2/6_3_eco.odb]
set spef      [setting SPEF build/r1_2/views/${design_name}_$corner.spef]
set report    [setting REPORT build/signoff/${design_name}_r1_2/report.json]
set out_dir   [setting OUT_DIR build/r1_2/census_w512]
set sequencer [setting SEQUENCER weight_seq]
set ingest    [setting INGEST ingest]
set_thread_count [setting THREADS 4]
file mkdir $out_dir

# ============================================================================
# Read
# ============================================================================
# One corner a session, as sign-off times it: setup at slow, hold at fast
switch $corner {
    slow {
        set corner_name slow_1p08V_125C
        set side        max
    }
    fast {
        set corner_name fast_1p32V_m40C
        set side        min
    }
    default {
        error "census_w512: no corner named $corner"
    }
}

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty [set stdcell_${corner}_lib]
foreach lib [set sram_${corner}_libs] {
    read_liberty $lib
}
read_db $database
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

puts "database   $database"
puts "parasitics $spef"
puts "corner     $corner ([file tail [set stdcell_${corner}_lib]])"

# ============================================================================
# Agreement with sign-off
# ============================================================================
# The classes stand for sign-off only if both worst slacks agree within 5 ps.
set handle [open $report]
set figures [read $handle]
close $handle
set agreement {}
foreach {check_side check} {max setup min hold} {
    if {![regexp "\"${check}_slack_func_${corner_name}_ns\": (\[-0-9.e+\]+)" $figures -> signed]} {
        error "census_w512: no ${check}_slack_func_${corner_name}_ns in $report"
    }
    set measured [expr {[sta::worst_slack_cmd $check_side] * 1e9}]
    set line [format "sign-off   %-5s func %s  census %+.4f ns  sign-off %+.4f ns  difference %+.4f ns" \
        $check $corner $measured $signed [expr {$measured - $signed}]]
    puts $line
    lappend agreement $line
    if {abs($measured - $signed) > 0.005} {
        error "census_w512: worst $check slack differs from sign-off by more than 5 ps"
    }
}

# ============================================================================
# Macros and registers
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}
set core        [$block getCoreArea]
set core_middle [microns [expr {([$core xMin] + [$core xMax]) / 2}]]

# Kind, row, side and index of every SRAM. The row is the half of the core
# that holds the macro, the side the half of the strip.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box   [$inst getBBox]
    set name  [string map {\\ {}} [$inst getName]]
    set kind  [expr {[$master getName] eq $weight_master ? "weight" : "feed"}]
    set row   [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax] ? "north" : "south"}]
    set east  [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] > $core_middle ? "east" : "west"}]
    if {![regexp {\[(\d+)\]\.[^.]*\.(g_macro\.)?macro$} $name -> index]} {
        error "census_w512: no index in macro name $name"
    }
    dict set macros $name [list $kind $row $east $index \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach kind {weight feed} {
    foreach row {north south} {
        set found 0
        dict for {name macro} $macros {
            if {[lindex $macro 0] eq $kind && [lindex $macro 1] eq $row} {
                incr found
                lappend macro_index($kind,$row) [lindex $macro 3]
            }
        }
        if {$found != 2} {
            error "census_w512: $found $kind macros in the $row row, 2 expected"
        }
    }
}

set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *_reg $name]} continue
    set box [$inst getBBox]
    dict set registers [string map {\\ {}} $name] [list \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc named {pattern} {
    lsearch -all -inline -regexp [dict keys $::registers] $pattern
}

# ============================================================================
# Path classes
# ============================================================================
# Key, group, start to end, start set and end set. A set is "any", or a kind
# with a pattern: reg (clock pins or D pins of registers), port, or macro
# (SRAM kind, row and input pin pattern).
set seq [string map {. \\.} $sequencer]
set ing [string map {. \\.} $ingest]
set lane_reg {^g_lane\[\d\]\.multiply_lane\.}
set sram_reg(north) "^${seq}\\.g_weight_ram\\\[([join $macro_index(weight,north) |])\\\]\\.weight_ram\\.(address|enable|write)"
set sram_reg(south) "^${seq}\\.g_weight_ram\\\[([join $macro_index(weight,south) |])\\\]\\.weight_ram\\.(address|enable|write)"
set write_reg "^${ing}\\.weight_write(_address\\\[|_bank_reg|_reg)"

set classes [list \
    weight_read_north "1 Read" "weight A_DOUT to capture, north row" \
        [list macro weight north] [list reg "^${seq}\\.capture\\\["] \
    weight_read_south "1 Read" "weight A_DOUT to capture, south row" \
        [list macro weight south] [list reg "^${seq}\\.capture\\\["] \
    feed_read_north "1 Read" "feed B_DOUT to bank_sample, north row" \
        [list macro feed north] [list reg {^bank_sample\[}] \
    feed_read_south "1 Read" "feed B_DOUT to bank_sample, south row" \
        [list macro feed south] [list reg {^bank_sample\[}] \
    weight_address_north "2 Stage 0" "any to weight A_ADDR, A_MEN, A_WEN, A_REN, north row" \
        any [list macro weight north {^A_(ADDR|MEN|WEN|REN)}] \
    weight_address_south "2 Stage 0" "any to weight A_ADDR, A_MEN, A_WEN, A_REN, south row" \
        any [list macro weight south {^A_(ADDR|MEN|WEN|REN)}] \
    weight_data_north "3 Write" "any to weight A_DIN, north row" \
        any [list macro weight north {^A_DIN}] \
    weight_data_south "3 Write" "any to weight A_DIN, south row" \
        any [list macro weight south {^A_DIN}] \
    weight_word_load "3 Write" "any to ingest weight_word" \
        any [list reg "^${ing}\\.weight_word\\\["] \
    write_address_north "3 Write" "ingest weight_write* to SRAM address and enable registers, north row" \
        [list reg $write_reg] [list reg $sram_reg(north)] \
    write_address_south "3 Write" "ingest weight_write* to SRAM address and enable registers, south row" \
        [list reg $write_reg] [list reg $sram_reg(south)] \
    weight_capture "4 Delay" "capture to delay3_weight_i, delay3_weight_q" \
        [list reg "^${seq}\\.capture\\\["] [list reg "^${seq}\\.delay3_weight_"] \
    weight_bank "4 Delay" "stage2_bank to delay3_weight_i, delay3_weight_q" \
        [list reg "^${seq}\\.stage2_bank_reg"] [list reg "^${seq}\\.delay3_weight_"] \
    weight_delay "4 Delay" "delay3_weight_i, _q to lane weight_i, weight_q" \
        [list reg "^${seq}\\.delay3_weight_"] [list reg ${lane_reg}weight_\[iq\]\\\[] \
    list_counter "5 List" "any to word_address, last_address, at_last" \
        any [list reg "^${seq}\\.(word_address\\\[|last_address\\\[|at_last_reg)"] \
    list_head "5 List" "any to head_*" \
        any [list reg "^${seq}\\.head_"] \
    list_credit "5 List" "any to busy, credits, next_slot, frame_*" \
        any [list reg "^${seq}\\.(busy_reg|credits\\\[|next_slot\\\[|frame_(slot|bank|shift))"] \
    list_length "5 List" "ingest length_a, length_b to any" \
        [list reg "^${ing}\\.length_\[ab\]\\\["] any \
    lane_products "6 1.4 census" "sample_*_held, weight_*_held to partial_*" \
        [list reg ${lane_reg}(sample|weight)_\[iq\]_held] [list reg ${lane_reg}partial_] \
    tree_sum "6 1.4 census" "term to addend" \
        [list reg {^beam_accumulator\.g_tree\[\d\]\.term}] [list reg {^beam_accumulator\.g_accumulate\[\d\]\.addend}] \
    tree_accumulate "6 1.4 census" "addend to accumulator" \
        [list reg {^beam_accumulator\.g_accumulate\[\d\]\.addend}] [list reg {^beam_accumulator\.accumulator\[}] \
    tree_loop "6 1.4 census" "accumulator to accumulator" \
        [list reg {^beam_accumulator\.accumulator\[}] [list reg {^beam_accumulator\.accumulator\[}] \
    beam_ready "6 1.4 census" "beam_out_ready to any" \
        [list port {^beam_out_ready$}] any \
    feed_address_north "6 1.4 census" "any to feed B_ADDR, B_MEN, north row" \
        any [list macro feed north {^B_(ADDR|MEN)}] \
    feed_address_south "6 1.4 census" "any to feed B_ADDR, B_MEN, south row" \
        any [list macro feed south {^B_(ADDR|MEN)}] \
]

# Timing objects of a set, as report_checks options
proc objects {key set end} {
    lassign $set kind pattern
    switch $kind {
        any {
            return {}
        }
        reg {
            set pin [expr {$end eq "to" ? "D" : "CLK"}]
            set found {}
            foreach name [named $pattern] {
                set object [sta::find_pin $name/$pin]
                if {$object eq "NULL" || $object eq ""} {
                    error "census_w512: class $key: no pin $name/$pin"
                }
                lappend found $object
            }
        }
        port {
            set found {}
            foreach port [get_ports *] {
                if {[regexp $pattern [get_full_name $port]]} {
                    lappend found $port
                }
            }
        }
        macro {
            lassign $set kind sram row pins
            set found {}
            dict for {name macro} $::macros {
                lassign $macro macro_kind macro_row
                if {$macro_kind ne $sram || $macro_row ne $row} continue
                set instance [sta::find_instance $name]
                if {$end eq "from"} {
                    lappend found $instance
                    continue
                }
                foreach pin [get_pins -of_objects $instance] {
                    if {[sta::pin_direction $pin] eq "input" \
                            && [regexp $pins [lindex [split [get_full_name $pin] /] end]]} {
                        lappend found $pin
                    }
                }
            }
        }
    }
    if {![llength $found]} {
        error "census_w512: class $key: nothing matches $set"
    }
    list -$end $found
}

# The worst path to each end of a class, from the JSON form of the report:
# {start end slack {{pin master x y arrival} ...}} with the data path only.
proc class_paths {side from to} {
    sta::redirect_string_begin
    report_checks -path_delay $side {*}$from {*}$to -group_path_count 1000000 \
        -endpoint_path_count 1 -format json
    set text [sta::redirect_string_end]
    set paths {}
    foreach check [lrange [split [string map {"\"type\": " \x01} $text] \x01] 1 end] {
        if {![regexp {"startpoint": "([^"]*)"} $check -> start]
                || ![regexp {"endpoint": "([^"]*)"} $check -> end]
                || ![regexp {"slack": ([-0-9.e+]+)} $check -> slack]
                || ![regexp {"source_path": \[(.*?)\n  \]} $check -> data]} {
            error "census_w512: unreadable path report\n[string range $check 0 400]"
        }
        set points {}
        foreach {- body} [regexp -all -inline {\{([^{}]*)\}} $data] {
            array unset point
            foreach key {pin cell} {
                regexp "\"$key\": \"(\[^\"\]*)\"" $body -> point($key)
            }
            foreach key {x y arrival} {
                regexp "\"$key\": (\[-0-9.e+\]+)" $body -> point($key)
            }
            foreach key {pin cell x y arrival} {
                if {![info exists point($key)]} {
                    error "census_w512: no $key in a path point\n$body"
                }
            }
            lappend points [list $point(pin) $point(cell) [expr {$point(x) * 1e6}] \
                [expr {$point(y) * 1e6}] [expr {$point(arrival) * 1e9}]]
        }
        if {[llength $points] < 2} {
            error "census_w512: path from $start to $end has [llength $points] points"
        }
        lappend paths [list $start $end [expr {$slack * 1e9}] $points]
    }
    return $paths
}

proc owner {pin} {
    if {![regsub {/[^/]*$} $pin {} name]} {
        return $pin
    }
    return $name
}

# Cells that repair inserts, by the names that the flow gives them (hold
# buffers included)
set repair_name   {^(rebuffer|split|place|repair|hold|fanout|load_slew|wire)\d+$}
set buffer_master {^sg13g2_(buf|inv|dlygate)}

# Figures of one path: start and end with their pin positions, Manhattan
# length from start to end and along its pins, the cells between them, repair cells and buffers among those, the
# x range of all its pins and the repair cells as {name x y}.
proc path_figures {path} {
    lassign $path start end slack points
    lassign [lindex $points 0] start_pin - x1 y1
    lassign [lindex $points end] end_pin - x2 y2
    set first [owner $start_pin]
    set last  [owner $end_pin]
    set cells {}
    set repair {}
    set buffers 0
    set xs {}
    set travel 0.0
    set previous [lrange [lindex $points 0] 2 3]
    foreach point $points {
        lassign $point pin master x y
        lappend xs $x
        set travel [expr {$travel + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        set previous [list $x $y]
        set cell [owner $pin]
        if {$cell eq $first || $cell eq $last || $cell eq $pin || [dict exists $cells $cell]} continue
        dict set cells $cell $master
        if {[regexp $::buffer_master $master]} {
            incr buffers
        }
        if {[regexp $::repair_name $cell]} {
            lappend repair [list $cell $master $x $y]
        }
    }
    list $start_pin $x1 $y1 $end_pin $x2 $y2 [expr {abs($x1 - $x2) + abs($y1 - $y2)}] $travel \
        [dict size $cells] $buffers $repair [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# ============================================================================
# Census
# ============================================================================
set census {}
foreach {key group label from to} $classes {
    set starts [objects $key $from from]
    set ends   [objects $key $to to]
    set paths  [class_paths $side $starts $ends]
    if {![llength $paths]} {
        error "census_w512: class $key has no $side path"
    }
    set worst [lindex [lsort -real -index 2 $paths] 0]
    dict set census $key [list [llength $paths] $worst [path_figures $worst]]
    puts [format "class      %-22s %-4s %+.3f ns  ends %4d  worst %s -> %s" \
        $key $side [lindex $worst 2] [llength $paths] [lindex $worst 0] [lindex $worst 1]]
}

# ============================================================================
# Clock arrival
# ============================================================================
# Midway between the early and late arrival (the derate splits them), from
# the clk pin, as the integration figures count it
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late < -1e10 || $late > 1e10} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

set port_arrival [arrival [sta::find_pin clk]]
set register_times {}
set sram_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    set time [arrival $pin]
    if {$time eq ""} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $macros $instance]} {
        lappend sram_arrivals [list $instance [lindex [split [get_full_name $pin] /] end] \
            [expr {$time - $port_arrival}]]
    } else {
        lappend register_times [expr {$time - $port_arrival}]
    }
}
if {[llength $register_times] < 1000 || [llength $sram_arrivals] < 8} {
    error "census_w512: clock arrival at [llength $register_times] registers and [llength $sram_arrivals] SRAM pins"
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set register_low  [tcl::mathfunc::min {*}$register_times]
set register_high [tcl::mathfunc::max {*}$register_times]

# ============================================================================
# Tables
# ============================================================================
# Plain text, columns as wide as their widest cell
proc text_table {heads rows} {
    set widths [lmap head $heads { string length $head }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat - $width }] "  "]
    set lines {}
    foreach row [concat [list $heads] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright [join [lmap cell $row width $widths { format "%-${width}s" $cell }] "  "]]
    }
    join $lines \n
}

proc position {x y} {
    format "%.0f, %.0f" $x $y
}

# Class table
set check [expr {$side eq "max" ? "setup" : "hold"}]
set rows {}
foreach {key group label from to} $classes {
    lassign [dict get $census $key] count worst figures
    lassign $figures start_pin x1 y1 end_pin x2 y2 length travel cells buffers repair low high
    lappend rows [list $group $key $label [format %+.3f [lindex $worst 2]] $count \
        [format %.0f $length] [format %.0f $travel] $cells $buffers [llength $repair] [format "%.0f to %.0f" $low $high] \
        [format %.0f [expr {$high - $low}]]]
}
set class_table [text_table [list Group Class "Start to end" "Worst $check (ns)" Ends "Length (um)" \
    "Along pins (um)" Cells Buf/inv Repair "x range (um)" "x span (um)"] $rows]

# Worst path of each class
set rows {}
foreach {key group label from to} $classes {
    lassign [dict get $census $key] count worst figures
    lassign $figures start_pin x1 y1 end_pin x2 y2 length travel cells buffers repair
    set repair_x [lsort -real [lmap cell $repair { format %.0f [lindex $cell 2] }]]
    lappend rows [list $key $start_pin [position $x1 $y1] $end_pin [position $x2 $y2] \
        [expr {[llength $repair_x] ? [join $repair_x " "] : "none"}]]
}
set path_table [text_table {Class "Start pin" "x, y (um)" "End pin" "x, y (um)" "Repair cells at x (um)"} $rows]

# Register groups that the classes join
set groups [list \
    "ingest weight_word"            "^${ing}\\.weight_word\\\[" \
    "ingest weight_write_address"   "^${ing}\\.weight_write_address\\\[" \
    "ingest weight_write, _bank"    "^${ing}\\.weight_write(_bank)?_reg" \
    "ingest length_a, length_b"     "^${ing}\\.length_\[ab\]\\\[" \
    "word_address, last_address"    "^${seq}\\.(word|last)_address\\\[" \
    "head_*"                        "^${seq}\\.head_" \
    "busy, credits, frame_*"        "^${seq}\\.(busy_reg|credits\\\[|frame_)" \
    "SRAM registers, north row"     $sram_reg(north) \
    "SRAM registers, south row"     $sram_reg(south) \
    "stage2_bank"                   "^${seq}\\.stage2_bank_reg" \
    "delay3_weight_i, _q"           "^${seq}\\.delay3_weight_" \
    "bank_sample"                   {^bank_sample\[} \
]
foreach index [lsort [concat $macro_index(weight,north) $macro_index(weight,south)]] {
    lappend groups "capture\[$index\]" "^${seq}\\.capture\\\[$index\\\]"
}
set rows {}
foreach {label pattern} $groups {
    set names [named $pattern]
    if {![llength $names]} {
        error "census_w512: no register matches $pattern"
    }
    set xs [lmap name $names { lindex [dict get $registers $name] 0 }]
    set ys [lmap name $names { lindex [dict get $registers $name] 1 }]
    lappend rows [list $label [llength $names] \
        [format %.0f [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
        [format %.0f [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
        [format "%.0f to %.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] \
        [format "%.0f to %.0f" [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]]
}
set group_table [text_table {Registers Count "Mean x (um)" "Mean y (um)" "x range (um)" "y range (um)"} $rows]

# Macros and the clock arrival at their pins
set rows {}
foreach entry [lsort -index 0 $sram_arrivals] {
    lassign $entry instance pin time
    lassign [dict get $macros $instance] kind row east index x_low y_low x_high y_high
    lappend rows [list $instance $kind "$row $east" [format "%.0f to %.0f" $x_low $x_high] \
        [format "%.0f to %.0f" $y_low $y_high] $pin [format %.3f $time] [format %.3f [expr {$register_mean - $time}]]]
    lappend type_times($kind,$pin) $time
}
set sram_table [text_table {Macro Kind Place "x (um)" "y (um)" "Clock pin" "Arrival (ns)" "Advance (ns)"} $rows]

set rows [list [list registers [llength $register_times] [format %.3f $register_low] \
    [format %.3f $register_mean] [format %.3f $register_high] "spread [format %.3f [expr {$register_high - $register_low}]]"]]
foreach name [lsort [array names type_times]] {
    set times $type_times($name)
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list "[string map {, { }} $name]" [llength $times] [format %.3f [tcl::mathfunc::min {*}$times]] \
        [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$times]] "advance [format %.3f [expr {$register_mean - $mean}]]"]
}
set arrival_table [text_table {Pins Count "Min (ns)" "Mean (ns)" "Max (ns)" "Against the registers (ns)"} $rows]

# Worst path of each class, cell by cell
set detail {}
foreach {key group label from to} $classes {
    lassign [dict get $census $key] count worst
    lassign $worst start end slack points
    lappend detail [format "%s  %s  %s %+.3f ns" $key $label $check $slack]
    set rows {}
    set previous ""
    foreach point $points {
        lassign $point pin master x y time
        set cell [owner $pin]
        set step ""
        if {$previous ne ""} {
            set step [format %+.3f [expr {$time - $previous}]]
        }
        lappend rows [list $pin $master [position $x $y] [format %.3f $time] $step \
            [expr {[regexp $repair_name $cell] ? "repair" : ""}]]
        set previous $time
    }
    lappend detail [text_table {Pin Master "x, y (um)" "Arrival (ns)" "Incr (ns)" Inserted} $rows] ""
}

# ============================================================================
# Write
# ============================================================================
set text [join [list \
    "Path classes of revision 1.2 for W512, func mode, $corner corner, $check" \
    "database $database, parasitics $spef" \
    {*}$agreement "" \
    $class_table "" \
    "Worst path of each class, pin positions" "" \
    $path_table "" \
    "Register groups, cell centres" "" \
    $group_table "" \
    "SRAM clock pins, arrival from the clk pin at $corner, advance over the register mean" "" \
    $sram_table "" \
    $arrival_table] \n]
set summary $out_dir/census_w512_$corner.txt
set handle [open $summary w]
puts $handle $text
close $handle

set paths_file $out_dir/census_w512_${corner}_paths.txt
set handle [open $paths_file w]
puts $handle [join $detail \n]
close $handle

puts ""
puts $text
puts ""
puts "written    $summary"
puts "written    $paths_file"
