# ----------------------------------------------------------------------------
# macro_diodes.tcl : antenna diodes at the SRAM pins, ahead of global route
# ----------------------------------------------------------------------------
# Sourced by route.tcl on the design in memory, after the clock tree.
#
# check_antennas knows of an SRAM only its LEF. In the GDS the metal and the
# gates inside the macro add to each input's antenna, and a gate driven by
# an SRAM output may reach the macro's driver only over a higher metal, so
# nets across a macro edge can break the rules while the router's check
# passes. Each macro input on a driven net gets a diode beside it, and so
# does each cell input that a macro output drives. Inputs tied to a constant
# are left out: their tie cell stands within the tie distance of its loads
# and its diffusion joins them on Metal1.
# A diode is set at its pin and legalized with the rest, so that it lands in
# the first free row beside the pin.
#
# Where a level's settings ask for it, each cell input on an input port's
# net gets a diode too (macro_diode_port_inputs). The port's wire reaches its
# buffer from the edge, often on Metal4, with no diffusion of the block on it.

set diode_block  [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $route_antenna_diode]
if {$diode_master eq "NULL"} {
    error "macro_diodes: no master $route_antenna_diode"
}
set diode_port ""
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set diode_port [$mterm getName]
    }
}
if {$diode_port eq ""} {
    error "macro_diodes: $route_antenna_diode has no signal pin"
}
set diode_width [$diode_master getWidth]
set diode_tie_cells {sg13g2_tiehi sg13g2_tielo}

proc diode_driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# The pins to protect: macro inputs on driven nets, and cell inputs that a
# macro output drives, each with the place of its pin
set diode_pins {}
set diode_macro_inputs 0
set diode_cell_inputs  0
set diode_tied         0
set diode_port_inputs  0
if {![info exists macro_diode_port_inputs]} {
    set macro_diode_port_inputs 0
}
foreach inst [$diode_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            if {[diode_driver_master $net] in $diode_tie_cells} {
                incr diode_tied
                continue
            }
            lappend diode_pins [list $net {*}[$iterm getAvgXY]]
            incr diode_macro_inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lappend diode_pins [list $net {*}[$load getAvgXY]]
                incr diode_cell_inputs
            }
        }
    }
}

# Input ports
if {$macro_diode_port_inputs} {
    foreach bterm [$diode_block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
            lappend diode_pins [list $net {*}[$load getAvgXY]]
            incr diode_port_inputs
        }
    }
}

set diode_count 0
foreach pin $diode_pins {
    lassign $pin net found x y
    if {!$found} {
        error "macro_diodes: a pin of [$net getName] has no shape"
    }
    set inst [odb::dbInst_create $diode_block $diode_master macro_diode_$diode_count]
    $inst setLocation [expr {$x - $diode_width / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm $diode_port] connect $net
    incr diode_count
}
global_connect
detailed_placement
check_placement

set diode_report [open $build_dir/reports/macro_diodes.rpt w]
foreach line [list \
    [format "macro inputs on driven nets   %6d" $diode_macro_inputs] \
    [format "cell inputs driven by macros  %6d" $diode_cell_inputs] \
    [format "cell inputs on input ports    %6d" $diode_port_inputs] \
    [format "diodes placed                 %6d" $diode_count] \
    [format "macro inputs tied, left out   %6d" $diode_tied]] {
    puts "macro_diodes: $line"
    puts $diode_report $line
}
close $diode_report
