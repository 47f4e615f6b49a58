# ----------------------------------------------------------------------------
# census.tcl : path classes of revision 1.2 against the 1.4 outline
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set corner   [setting CORNER slow]
set database [setting DATABASE build/r1_2/6_3_eco.odb]
set spef     [setting SPEF build/r1_2/views/${design_name}_$corner.spef]
set report   [setting REPORT build/signoff/${design_name}_r1_2/report.json]
set out_dir  [setting OUT_DIR build/r1_2/census]
set_thread_count [setting THREADS 4]
file mkdir $out_dir

# ============================================================================
# Read
# ============================================================================
# One corner a session, as sign-off times it: setup at slow, hold at fast
switch $corner {
    slow {
        set corner_name slow_1p08V_125C
    }
    fast {
        set corner_name fast_1p32V_m40C
    }
    default {
        error "census: no corner named $corner"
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
# The census stands for sign-off only if both worst slacks agree within 5 ps.
set handle [open $report]
set figures [read $handle]
close $handle
foreach {side check} {max setup min hold} {
    if {![regexp "\"${check}_slack_func_${corner_name}_ns\": (\[-0-9.e+\]+)" $figures -> signed]} {
        error "census: no ${check}_slack_func_${corner_name}_ns in $report"
    }
    set measured [expr {[sta::worst_slack_cmd $side] * 1e9}]
    puts [format "sign-off   %-5s func %s  census %+.4f ns  sign-off %+.4f ns  difference %+.4f ns" \
        $check $corner $measured $signed [expr {$measured - $signed}]]
    if {abs($measured - $signed) > 0.005} {
        error "census: worst $check slack differs from sign-off by more than 5 ps"
    }
}

# ============================================================================
# Floorplan of 1.2 and the lower band of 1.4
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}

set core        [$block getCoreArea]
set core_middle [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set core_height [microns [$core dy]]

# The 1.4 core keeps the length and loses 22 rows of 3.78 um.
set core_height_r1_4 623.70
set lowering [expr {$core_height - $core_height_r1_4}]

# Pin lines of the macro rows: the north row faces south with its lower
# edge, the south row (MX) faces north with its upper edge.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box   [$inst getBBox]
    set kind  [expr {[$master getName] eq $weight_master ? "weight" : "feed"}]
    set north [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
    set row   [expr {$north ? "north" : "south"}]
    set line  [microns [expr {$north ? [$box yMin] : [$box yMax]}]]
    dict set macros [$inst getName] [list $kind $row $line [microns [$box xMin]] [microns [$box xMax]]]
    dict set pin_line $kind $row $line
}
foreach kind {feed weight} {
    set band($kind) [expr {[dict get $pin_line $kind north] - [dict get $pin_line $kind south]}]
    puts [format "band       %-6s 1.2 %.2f um  1.4 %.2f um" $kind $band($kind) [expr {$band($kind) - $lowering}]]
}
puts [format "core       height 1.2 %.2f um  1.4 %.2f um  lowering %.2f um  middle x %.2f um" \
    $core_height $core_height_r1_4 $lowering $core_middle]

# A point of 1.2 in the 1.4 outline. The north row and everything north of
# its pin line move down with it, the south row stays, and the band between
# is compressed. A lane register also moves by its lane's shift in x.
proc in_weight_columns {x} {
    dict for {name macro} $::macros {
        lassign $macro kind row line low high
        if {$kind eq "weight" && $x >= $low && $x <= $high} {
            return 1
        }
    }
    return 0
}
proc moved {x y shift} {
    set kind  [expr {[in_weight_columns $x] ? "weight" : "feed"}]
    set south [dict get $::pin_line $kind south]
    set north [dict get $::pin_line $kind north]
    if {$y >= $north} {
        set y [expr {$y - $::lowering}]
    } elseif {$y > $south} {
        set y [expr {$south + ($y - $south) * ($::band($kind) - $::lowering) / $::band($kind)}]
    }
    list [expr {$x + $shift}] $y
}

# ============================================================================
# Registers and their positions
# ============================================================================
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

# Count, mean and the 10 and 90 % points of some x positions
proc spread {values} {
    set values [lsort -real $values]
    set count  [llength $values]
    set low    [lindex $values [expr {int(round(0.1 * ($count - 1)))}]]
    set high   [lindex $values [expr {int(round(0.9 * ($count - 1)))}]]
    list $count [expr {[tcl::mathop::+ {*}$values] / $count}] $low $high
}

proc x_spread {names} {
    spread [lmap name $names { lindex [dict get $::registers $name] 0 }]
}

# Lanes move as whole groups. The centroid of each moves away from the core
# middle as if the logic were spread in x by the ratio of the band heights,
# which keeps its 1.2 density in the lower band.
set lane_core {^g_lane\[%d\]\.multiply_lane\.(sample_[iq]_held|weight_[iq]_held|partial_)}
set stretch [expr {$band(feed) / ($band(feed) - $lowering)}]
for {set lane 0} {$lane < 4} {incr lane} {
    lassign [x_spread [named [format $lane_core $lane]]] count centre
    set lane_shift($lane) [expr {($centre - $core_middle) * ($stretch - 1)}]
    puts [format "lane shift %d  registers %3d  x %7.1f um  shift %+6.1f um" $lane $count $centre $lane_shift($lane)]
}

proc shift_of {name} {
    for {set lane 0} {$lane < 4} {incr lane} {
        if {[regexp [format $::lane_core $lane] $name]} {
            return $::lane_shift($lane)
        }
    }
    return 0.0
}

# ============================================================================
# Path classes
# ============================================================================
# Key, class, start to end, start set, end set, whether hold at fast is part
# of the census, and the reason for the change in 1.4. A set is "any", or a
# kind with a pattern: reg (clock pins or D pins of registers), port, or
# macro (SRAM kind, row and pin pattern).
set lane_reg {^g_lane\[\d\]\.multiply_lane\.}
set classes [list \
    gather_data "1 Gather" "bank_sample to sample_i_held, sample_q_held" \
        [list reg {^bank_sample}] [list reg ${lane_reg}sample_\[iq\]_held] 0 \
        "Lanes 0 and 1 move west and lanes 2 and 3 east, away from the feed banks at the centre. The lower band shortens the north-south part." \
    gather_select "1 Gather" "select_stage4 to sample_i_held, sample_q_held" \
        [list reg {^crossbar\.select_stage4}] [list reg ${lane_reg}sample_\[iq\]_held] 0 \
        "The select registers stay at the centre while the lanes move out." \
    weight_capture "2 Weights" "capture to delay3_weight_i, delay3_weight_q" \
        [list reg {^weight_seq\.capture}] [list reg {^weight_seq\.delay3_weight_}] 0 \
        "Capture and delay registers stay beside their macros, so only the lower band acts." \
    weight_bank "2 Weights" "stage2_bank to delay3_weight_i, delay3_weight_q" \
        [list reg {^weight_seq\.stage2_bank}] [list reg {^weight_seq\.delay3_weight_}] 0 \
        "The bank bit stays at the centre, so only the lower band acts." \
    weight_delay "2 Weights" "delay3_weight_i, _q to lane weight_i, weight_q" \
        [list reg {^weight_seq\.delay3_weight_}] [list reg ${lane_reg}weight_\[iq\]\\\[] 0 \
        "Both stay beside the weight macros." \
    weight_lane "2 Weights" "lane weight_i, weight_q to weight_i_held, weight_q_held" \
        [list reg ${lane_reg}weight_\[iq\]\\\[] [list reg ${lane_reg}weight_\[iq\]_held] 0 \
        "The delay registers stay beside their macros while the lanes move. The worst is lane 2, whose low weight_q bits come from the west macros." \
    tree_combine "3 Tree" "partial_* to term (lane products)" \
        [list reg ${lane_reg}partial_] [list reg {^beam_accumulator\.g_tree\[\d\]\.term}] 0 \
        "The product registers stay by the tree while the lanes move out." \
    tree_sum "3 Tree" "term to addend (tree sum)" \
        [list reg {^beam_accumulator\.g_tree\[\d\]\.term}] [list reg {^beam_accumulator\.g_accumulate\[\d\]\.addend}] 0 \
        "Both stay at the centre, so only the lower band acts." \
    tree_accumulate "3 Tree" "addend to accumulator" \
        [list reg {^beam_accumulator\.g_accumulate\[\d\]\.addend}] [list reg {^beam_accumulator\.accumulator}] 0 \
        "Both stay at the centre, so only the lower band acts." \
    tree_loop "3 Tree" "accumulator to accumulator (loop)" \
        [list reg {^beam_accumulator\.accumulator}] [list reg {^beam_accumulator\.accumulator}] 0 \
        "The loop stays in its region at the centre." \
    sram_read_north "4 SRAM" "stage 2 to feed B_ADDR, B_MEN, north row" \
        any [list macro feed north {^B_(ADDR|MEN)}] 1 \
        "The north row moves 83 um south and the band between is compressed." \
    sram_read_south "4 SRAM" "stage 2 to feed B_ADDR, B_MEN, south row" \
        any [list macro feed south {^B_(ADDR|MEN)}] 1 \
        "The south row stays and the band is compressed." \
    sram_write_north "4 SRAM" "write registers to feed A_ADDR, A_DIN, A_MEN, north row" \
        any [list macro feed north {^A_(ADDR|DIN|MEN)}] 1 \
        "The north row moves 83 um south and the band between is compressed." \
    sram_write_south "4 SRAM" "write registers to feed A_ADDR, A_DIN, A_MEN, south row" \
        any [list macro feed south {^A_(ADDR|DIN|MEN)}] 1 \
        "The south row stays and the band is compressed." \
    sram_weight_north "4 SRAM" "sequencer and weight_word to weight A_ADDR, A_DIN, A_MEN, A_WEN, A_REN, north row" \
        any [list macro weight north {^A_(ADDR|DIN|MEN|WEN|REN)}] 1 \
        "The north row moves 83 um south and the band between is compressed." \
    sram_weight_south "4 SRAM" "sequencer and weight_word to weight A_ADDR, A_DIN, A_MEN, A_WEN, A_REN, south row" \
        any [list macro weight south {^A_(ADDR|DIN|MEN|WEN|REN)}] 1 \
        "The south row stays and the band is compressed." \
    feed_dout_north "4 SRAM" "feed B_DOUT to bank_sample, north row" \
        [list macro feed north] [list reg {^bank_sample}] 0 \
        "The capture registers stay beside the pins." \
    feed_dout_south "4 SRAM" "feed B_DOUT to bank_sample, south row" \
        [list macro feed south] [list reg {^bank_sample}] 0 \
        "The capture registers stay beside the pins." \
    weight_dout_north "4 SRAM" "weight A_DOUT to capture, north row" \
        [list macro weight north] [list reg {^weight_seq\.capture}] 0 \
        "The capture registers stay beside the pins." \
    weight_dout_south "4 SRAM" "weight A_DOUT to capture, south row" \
        [list macro weight south] [list reg {^weight_seq\.capture}] 0 \
        "The capture registers stay beside the pins." \
    port_feed "5 Ports" "feed_in_* to the input registers" \
        [list port {^feed_in_(valid|type|last|data)}] any 1 \
        "The north pins move down with the edge and the input registers with the band." \
    port_feed_ready "5 Ports" "feed_in_ready register to feed_in_ready" \
        any [list port {^feed_in_ready$}] 1 \
        "The north pin moves down with the edge and its register with the band." \
    port_beam "5 Ports" "output registers to beam_out_*" \
        any [list port {^beam_out_(valid|type|last|beam|data)}] 1 \
        "The south pins stay and the output unit keeps its place." \
    lane_products "6 Thinnest" "sample_*_held, weight_*_held to partial_*" \
        [list reg ${lane_reg}(sample|weight)_\[iq\]_held] [list reg ${lane_reg}partial_] 0 \
        "Each lane moves whole, so only the lower band acts. Spreading its cells would lengthen these paths." \
    beam_ready "6 Thinnest" "beam_out_ready to the output registers" \
        [list port {^beam_out_ready$}] any 1 \
        "The pin stays and the output unit keeps its normal density at the south channel." \
]

# Timing objects of a set, as report_checks options
proc objects {set end} {
    lassign $set kind pattern
    switch $kind {
        any {
            return {}
        }
        reg {
            set pin [expr {$end eq "to" ? "D" : "CLK"}]
            set found [lmap name [named $pattern] { sta::find_pin $name/$pin }]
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
                set instance [sta::find_instance [string map {\\ {}} $name]]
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
        error "census: nothing matches $set"
    }
    list -$end $found
}

# The worst path to each end of a class, from the JSON form of the report:
# {start end slack {{pin cell x y arrival} ...}} with the data path only.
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
            error "census: unreadable path report\n[string range $check 0 400]"
        }
        set points {}
        foreach {- body} [regexp -all -inline {\{([^{}]*)\}} $data] {
            foreach key {pin cell} {
                regexp "\"$key\": \"(\[^\"\]*)\"" $body -> point($key)
            }
            foreach key {x y arrival} {
                regexp "\"$key\": (\[-0-9.e+\]+)" $body -> point($key)
            }
            lappend points [list $point(pin) $point(cell) [expr {$point(x) * 1e6}] \
                [expr {$point(y) * 1e6}] [expr {$point(arrival) * 1e9}]]
        }
        lappend paths [list $start $end [expr {$slack * 1e9}] $points]
    }
    return $paths
}

proc owner {pin} {
    regsub {/[^/]*$} $pin {} name
    return $name
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Manhattan length from start to end in 1.2 and in the 1.4 outline, with
# the parts of the change from x and from y
proc lengths {points} {
    lassign [lindex $points 0] start_pin - x1 y1
    lassign [lindex $points end] end_pin - x2 y2
    set start [moved $x1 $y1 [shift_of [owner $start_pin]]]
    set end   [moved $x2 $y2 [shift_of [owner $end_pin]]]
    set before [distance [list $x1 $y1] [list $x2 $y2]]
    set after  [distance $start $end]
    set change_x [expr {abs([lindex $start 0] - [lindex $end 0]) - abs($x1 - $x2)}]
    list $before $after $change_x [expr {$after - $before - $change_x}]
}

# ============================================================================
# Census
# ============================================================================
set side [expr {$corner eq "slow" ? "max" : "min"}]
set census {}
set timed {}
foreach {key class label from to hold reason} $classes {
    set starts [objects $from from]
    set ends   [objects $to to]
    set paths  [class_paths $side $starts $ends]
    if {![llength $paths]} {
        error "census: no path in class $key"
    }
    dict set census $key paths $paths
    if {$side eq "max"} {
        lappend timed $paths
    } else {
        lappend timed [class_paths max $starts $ends]
    }
}

# Delay per length of the long nets on the setup paths. The wire alone is
# small beside the delay that its load adds to the driving cell, so the
# estimates take the slope of the stage delay (driving cell and net) over the
# net length, on nets of 100 to 800 um. Longer nets have the largest drivers
# and flatten the slope.
set net_delay  0.0
set net_length 0.0
set fit {0 0.0 0.0 0.0 0.0}
foreach path [concat {*}$timed] {
    set points [lindex $path 3]
    for {set at 1} {$at < [llength $points] - 1} {incr at} {
        lassign [lindex $points [expr {$at - 1}]] input - - - input_arrival
        lassign [lindex $points $at] pin cell x y arrival
        lassign [lindex $points [expr {$at + 1}]] load - load_x load_y load_arrival
        if {[owner $pin] eq [owner $load] || [owner $input] ne [owner $pin]} continue
        set length [distance [list $x $y] [list $load_x $load_y]]
        if {$length < 100.0} continue
        set net_delay  [expr {$net_delay + $load_arrival - $arrival}]
        set net_length [expr {$net_length + $length}]
        if {$length > 800.0} continue
        lassign $fit count sum_length sum_delay sum_square sum_product
        set delay [expr {$load_arrival - $input_arrival}]
        set fit [list [incr count] [expr {$sum_length + $length}] [expr {$sum_delay + $delay}] \
            [expr {$sum_square + $length * $length}] [expr {$sum_product + $length * $delay}]]
    }
}
lassign $fit count sum_length sum_delay sum_square sum_product
if {$count < 10} {
    error "census: too few long nets on the paths ($count)"
}
set net_rate [expr {1000.0 * $net_delay / $net_length}]
set rate [expr {1000.0 * ($count * $sum_product - $sum_length * $sum_delay) \
    / ($count * $sum_square - $sum_length * $sum_length)}]
set intercept [expr {($sum_delay - $rate / 1000.0 * $sum_length) / $count}]
puts [format "wire       %s  nets of 100 um and more %.0f um, wire alone %.3f ns/mm" $corner $net_length $net_rate]
puts [format "wire       %s  stages on nets of 100 to 800 um %d, slope %.3f ns/mm, %.3f ns at no length" \
    $corner $count $rate $intercept]

foreach {key class label from to hold reason} $classes {
    set paths [dict get $census $key paths]
    set worst ""
    set longest 0.0
    set predicted ""
    foreach path $paths {
        lassign $path start end slack points
        lassign [lengths $points] before after change_x change_y
        set longest [expr {max($longest, $before)}]
        set change [expr {$after - $before}]
        set estimate [expr {$side eq "max" ? $slack - $rate * $change / 1000.0 : $slack + $rate * $change / 1000.0}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $end $before $change_x $change_y]
        }
        if {$predicted eq "" || $estimate < [lindex $predicted 0]} {
            set predicted [list $estimate $end $change_x $change_y]
        }
    }
    lassign $worst slack start end before change_x change_y
    lassign $predicted estimate predicted_end predicted_x predicted_y
    dict set census $key figures [list [llength $paths] $slack $before $longest $change_x $change_y \
        $estimate $predicted_x $predicted_y]
    puts [format "class      %-18s %-5s %+.3f ns  ends %4d  worst %s -> %s  length %.0f um (max %.0f)  change x %+.0f y %+.0f um  1.4 %+.3f ns at %s (x %+.0f y %+.0f um)" \
        $key $side $slack [llength $paths] $start $end $before $longest $change_x $change_y \
        $estimate $predicted_end $predicted_x $predicted_y]
}

# Worst slack of each lane in the classes that end in or start from the lanes
foreach key {gather_data lane_products tree_combine weight_lane} {
    array unset lane_worst
    foreach path [dict get $census $key paths] {
        lassign $path start end slack
        if {![regexp {g_lane\[(\d)\]} "$end $start" -> lane]} continue
        if {![info exists lane_worst($lane)] || $slack < $lane_worst($lane)} {
            set lane_worst($lane) $slack
        }
    }
    foreach lane [lsort [array names lane_worst]] {
        puts [format "lane       %-18s %-5s lane %s  %+.3f ns" $key $side $lane $lane_worst($lane)]
    }
}

# ============================================================================
# Hold at fast
# ============================================================================
# The fast session leaves its figures for the slow one, which writes the table.
set hold_file $out_dir/census_fast.tsv
if {$corner eq "fast"} {
    set handle [open $hold_file w]
    puts $handle [join [list rate [format %.4f $rate]] \t]
    foreach {key class label from to hold reason} $classes {
        lassign [dict get $census $key figures] count slack - - - - estimate
        puts $handle [join [list $key $count [format %.4f $slack] [format %.4f $estimate]] \t]
    }
    close $handle
    puts "written    $hold_file"
    exit
}
if {![file exists $hold_file]} {
    error "census: no hold figures in $hold_file; run the fast corner first"
}
set handle [open $hold_file]
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] key count slack estimate
    if {$key eq "rate"} {
        set hold_rate $count
        continue
    }
    dict set census $key hold [list $count $slack $estimate]
}
close $handle

# ============================================================================
# Register positions in 1.2
# ============================================================================
# The product registers belong to the lane whose partial products reach them.
foreach path [dict get $census tree_combine paths] {
    lassign $path start end
    regexp {g_lane\[(\d)\]} $start -> lane
    dict lappend products $lane [owner $end]
}

set positions {}
for {set lane 0} {$lane < 4} {incr lane} {
    set prefix "^g_lane\\\[$lane\\\]\\.multiply_lane\\."
    lappend positions "Lane $lane" "sample_i_held, sample_q_held" [named ${prefix}sample_]
    lappend positions "" "weight_i_held, weight_q_held" [named ${prefix}weight_\[iq\]_held]
    lappend positions "" "partial_ii, _iq, _qi, _qq" [named ${prefix}partial_]
    lappend positions "" "weight_i, weight_q (stage 4)" [named ${prefix}weight_\[iq\]\\\[]
    lappend positions "" "g_tree term (products)" [lsort -unique [dict get $products $lane]]
    set delay {}
    foreach name [named {^weight_seq\.delay3_weight_}] {
        if {[regexp {\[(\d+)\]_reg$} $name -> bit] && $bit / 12 == $lane} {
            lappend delay $name
        }
    }
    lappend positions "" "weight_seq delay3_weight_i, _q" $delay
}
lappend positions "Tree" "g_accumulate addend" [named {^beam_accumulator\.g_accumulate}]
lappend positions "Accumulator" "accumulator" [named {^beam_accumulator\.accumulator\[}]
lappend positions "Stage 9" "result_data" [named {^beam_accumulator\.result_data}]
lappend positions "Output" "beam_out_*" [named {^beam_out_}]
lappend positions "" "entry_word (FIFO)" [named {^output_stage\.entry_word}]

# ============================================================================
# Tables
# ============================================================================
# reStructuredText simple tables with wrapped cells; the first column of a
# row never wraps.
proc wrap {text width} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > $width} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
}

proc grouped {length} {
    set text [format %.0f $length]
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

proc simple_table {widths heads rows} {
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set text [list $rule]
    foreach group [list [list $heads] $rows] {
        foreach row $group {
            set cells {}
            set height 1
            foreach cell $row width $widths {
                set lines [wrap $cell $width]
                lappend cells $lines
                set height [expr {max($height, [llength $lines])}]
            }
            if {[llength [lindex $cells 0]] > 1} {
                error "census: first column too narrow for '[lindex $row 0]'"
            }
            for {set at 0} {$at < $height} {incr at} {
                set line {}
                foreach lines $cells width $widths {
                    lappend line [format "%-${width}s" [lindex $lines $at]]
                }
                lappend text [string trimright [join $line "  "]]
            }
        }
        lappend text $rule
    }
    join $text \n
}

set rows {}
set last_class ""
foreach {key class label from to hold reason} $classes {
    lassign [dict get $census $key figures] count slack before longest change_x change_y estimate predicted_x predicted_y
    set slack_text [format %+.3f $slack]
    set change_text [format "%+.3f ns, to %+.3f" [expr {$estimate - $slack}] $estimate]
    set basis [format "%s Length %+d um (x %+d, y %+d) at %.2f ns/mm" $reason \
        [expr {round($predicted_x + $predicted_y)}] [expr {round($predicted_x)}] [expr {round($predicted_y)}] $rate]
    if {$hold} {
        lassign [dict get $census $key hold] - hold_slack hold_estimate
        append slack_text [format ", hold %+.3f" $hold_slack]
        append change_text [format ", hold %+.3f ns" [expr {$hold_estimate - $hold_slack}]]
        append basis [format ", hold at %.2f ns/mm" $hold_rate]
    }
    append basis .
    lappend rows [list [expr {$class eq $last_class ? "" : $class}] $label $slack_text $count \
        "[grouped $before] um, max [grouped $longest]" $change_text $basis]
    set last_class $class
}
set census_table [simple_table {10 30 16 4 16 24 44} \
    {Class "Start to end" "1.2 slack (ns)" Ends Length "Expected change in 1.4" Basis} $rows]

set rows {}
foreach {group label names} $positions {
    lassign [x_spread $names] count centre low high
    lappend rows [list $group $label $count [grouped $centre] "[grouped $low] to [grouped $high]"]
}
set position_table [simple_table {12 30 9 10 14} \
    {Group Registers Count "x (um)" "10 to 90 %"} $rows]

set handle [open $out_dir/census.rst w]
puts $handle $census_table
puts $handle ""
puts $handle $position_table
close $handle
puts ""
puts $census_table
puts ""
puts $position_table
puts ""
puts [format "estimate   rate %.3f ns/mm at %s, lane shifts %+.0f %+.0f %+.0f %+.0f um, band %.2f to %.2f um" \
    $rate $corner $lane_shift(0) $lane_shift(1) $lane_shift(2) $lane_shift(3) $band(feed) [expr {$band(feed) - $lowering}]]
puts "written    $out_dir/census.rst"
