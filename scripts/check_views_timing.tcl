# ----------------------------------------------------------------------------
# check_views_timing.tcl : port timing of the block or of its model
# ----------------------------------------------------------------------------
# Run by check_views.py, in openroad for the block and in sta for the model.
# Prints one line for each port and load, and the clock arrivals.
set side        $::env(CHECK_SIDE)
set constraints $::env(CHECK_CONSTRAINTS)
set input_slew  $::env(CHECK_SLEW)
set loads       $::env(CHECK_LOADS)

# ============================================================================
# Read
# ============================================================================
if {$side eq "block"} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CHECK_ODB)
    read_spef $::env(CHECK_SPEF)
} else {
    read_liberty $::env(CHECK_MODEL)
    read_verilog $::env(CHECK_WRAPPER)
    link_design $::env(CHECK_TOP)
}

# ============================================================================
# Measurement constraints
# ============================================================================
# The mode's clock, case analysis and exceptions, with every data port at
# zero delay from the clock edge, so that slack reads as the port's figure.
read_sdc $constraints
set data_inputs [get_ports -filter "direction == input"]
set data_inputs [delete_from_list $data_inputs [get_ports clk]]
set_input_transition $input_slew [all_inputs]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

set period [get_property [get_clocks clk] period]
puts [format "period %.5f" $period]

foreach load $loads {
    set_load $load [all_outputs]
    foreach port [concat $data_inputs [all_outputs]] {
        puts [format "port %s %s %s %s %s" [get_full_name $port] [get_property $port direction] $load \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
}

# ============================================================================
# Clock arrivals
# ============================================================================
# Earliest and latest arrival of the rising edge at the register clock pins
# and at the SRAM clock pins of the block
if {$side eq "block"} {
    sta::worst_slack_cmd max
    array set earliest {}
    array set latest {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match *lgcp* $cell]} continue
        set group [expr {[string match RM_IHPSG13_* $cell] ? "srams" : "registers"}]
        set vertex [lindex [$pin vertices] 0]
        foreach analysis {min max} {
            set paths [$vertex path_iterator rise $analysis]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![string match "*^ (clock prop*" [$path tag]]} continue
                set time [expr {1e9 * [$path arrival]}]
                if {$analysis eq "min" && (![info exists earliest($group)] || $time < $earliest($group))} {
                    set earliest($group) $time
                }
                if {$analysis eq "max" && (![info exists latest($group)] || $time > $latest($group))} {
                    set latest($group) $time
                }
            }
            $paths finish
        }
    }
    foreach group {registers srams} {
        if {[info exists earliest($group)] && [info exists latest($group)]} {
            puts [format "arrival %s %.5f %.5f" $group $earliest($group) $latest($group)]
        }
    }
}
puts "done"
