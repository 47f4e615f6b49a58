# ----------------------------------------------------------------------------
# census_trace.tcl : the worst path of two census classes, cell by cell
# ----------------------------------------------------------------------------
# Prints the worst functional setup path at the slow corner of the classes
# "term to addend" (tree sum) and "stage2_bank to delay3_weight" (stage-2
# bank bit), with the clock paths expanded and the position of each cell,
# and the x positions of the register groups that the two classes join.
# It reads one database with its extracted slow parasitics, one corner in
# the session, as sign-off times it. Run it once for each revision:
#
#   DATABASE=build/r1_2/6_3_eco.odb SPEF=build/r1_2/views/chukar_bfn_slow.spef \
#       openroad -exit -no_init -no_splash -threads 4 scripts/census_trace.tcl
#   DATABASE=build/r1_4/6_4_eco.odb SPEF=build/r1_4/views/chukar_bfn_slow.spef \
#       openroad -exit -no_init -no_splash -threads 4 scripts/census_trace.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
foreach name {DATABASE SPEF} {
    if {![info exists ::env($name)]} {
        error "census_trace: $name is not set"
    }
}
set database $::env(DATABASE)
set spef     $::env(SPEF)

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $stdcell_slow_lib
foreach lib $sram_slow_libs {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_operating_conditions -analysis_type on_chip_variation

puts "database   $database"
puts "parasitics $spef"

set block [ord::get_db_block]

# Lower-left corner of an instance in um, by its name as timing reports it
proc position {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "census_trace: no instance $name in the database"
    }
    set box [$inst getBBox]
    format "(%.1f, %.1f)" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]
}

proc registers {pattern} {
    set found {}
    foreach inst [get_cells -hierarchical *] {
        if {[regexp $pattern [get_full_name $inst]]} {
            lappend found $inst
        }
    }
    if {$found eq {}} {
        error "census_trace: no register matches $pattern"
    }
    return $found
}

# ============================================================================
# Worst path of each class
# ============================================================================
foreach {class from to} {
    tree_sum    {^beam_accumulator\.g_tree\[\d\]\.term.*_reg$}
                {^beam_accumulator\.g_accumulate\[\d\]\.addend.*_reg$}
    weight_bank {^weight_seq\.stage2_bank.*_reg$}
                {^weight_seq\.delay3_weight_.*_reg$}
} {
    set starts [registers $from]
    set ends   [registers $to]
    puts "class $class: [llength $starts] start and [llength $ends] end registers"
    sta::redirect_string_begin
    report_checks -path_delay max -format full_clock_expanded \
        -from [get_pins -of_objects $starts -filter "is_clock==1"] \
        -to [get_pins -of_objects $ends -filter "direction==input"] \
        -fields {cap slew fanout} -digits 3
    set report [sta::redirect_string_end]
    puts $report
    if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
        error "census_trace: no path reported for $class"
    }
    puts "positions on the path of $class"
    foreach line [split $report "\n"] {
        if {[regexp {\s(\S+)/(\S+) \((\S+)\)\s*$} $line -> inst pin cell]} {
            puts [format "  %-55s %-18s %s" $inst/$pin $cell [position $inst]]
        }
    }
}

# ============================================================================
# Register groups
# ============================================================================
foreach pattern {
    {^beam_accumulator\.g_tree\[(\d)\]\.term}
    {^beam_accumulator\.g_accumulate\[(\d)\]\.addend}
    {^g_lane\[(\d)\]\.multiply_lane\.partial_}
    {^weight_seq\.delay3_weight_()}
} {
    array unset centres
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match *_reg $name] && [regexp $pattern $name -> group]} {
            set box [$inst getBBox]
            lappend centres($group) [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        }
    }
    if {[array size centres] == 0} {
        error "census_trace: no register matches $pattern"
    }
    foreach group [lsort [array names centres]] {
        set values [lsort -real $centres($group)]
        set count  [llength $values]
        puts [format "group %-48s %-3s registers %3d  x mean %7.1f  min %7.1f  max %7.1f um" \
            $pattern $group $count [expr {[tcl::mathop::+ {*}$values] / $count}] \
            [lindex $values 0] [lindex $values end]]
    }
}
