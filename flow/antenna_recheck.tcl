# ----------------------------------------------------------------------------
# antenna_recheck.tcl : diodes at pins near the antenna limit after routing
# ----------------------------------------------------------------------------
# Sourced by route.tcl and the ECO rounds on the routed design in memory.
#
# The kit's deck adds Metal1 into each layer's cumulative ratio, where the
# router's check starts at Metal2, so a pin just under the limit here can be
# over it there. repair_antennas reads the global routes, not the detailed
# wires, and never sees such a pin. Every pin whose cumulative ratio on a
# metal layer comes within the repair margin of its limit gets a diode beside
# it, and the nets so changed are routed again. The router can join such a
# diode to its pin over Metal3, which leaves the pin as it was, so the check
# runs again after each route, three times at most.

set recheck_block  [ord::get_db_block]
set recheck_report $build_dir/reports/antenna_ratios.rpt
set recheck_count  0

for {set recheck_round 1} {$recheck_round <= 3} {incr recheck_round} {
    check_antennas -verbose -report_file $recheck_report

    # Pins by their worst share of the limit
    set recheck_bound [expr {1.0 - $route_antenna_margin / 100.0}]
    set recheck_pins [dict create]
    set pin ""
    set layer ""
    set cumulative ""
    set report [open $recheck_report]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
            set cumulative ""
        } elseif {[regexp {^\s*Cumulative area ratio:\s+([-\d.]+)} $line -> cumulative]} {
        } elseif {[regexp {^\s*Required ratio:\s+([-\d.]+) \(Cumulative area\)} $line -> required]} {
            if {$pin eq "" || $cumulative eq ""} {
                error "antenna recheck: unparsed ratio in $recheck_report"
            }
            if {[string match Metal* $layer] && $required > 0 && $cumulative >= $recheck_bound * $required} {
                set share [expr {$cumulative / $required}]
                if {![dict exists $recheck_pins $pin] || [dict get $recheck_pins $pin] < $share} {
                    dict set recheck_pins $pin $share
                }
            }
            set cumulative ""
        }
    }
    close $report

    set recheck_nets {}
    if {[dict size $recheck_pins]} {
        global_route -start_incremental
        set recheck_master [[ord::get_db] findMaster $route_antenna_diode]
        set recheck_width  [$recheck_master getWidth]
        dict for {pin share} $recheck_pins {
            set split [string last / $pin]
            set inst [$recheck_block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "antenna recheck: no instance for $pin"
            }
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "antenna recheck: no net at $pin"
            }
            lassign [$iterm getAvgXY] found x y
            set diode_index [llength [$recheck_block getInsts]]
            while {[$recheck_block findInst antenna_recheck_$diode_index] ne "NULL"} {
                incr diode_index
            }
            set diode [odb::dbInst_create $recheck_block $recheck_master antenna_recheck_$diode_index]
            $diode setLocation [expr {$x - $recheck_width / 2}] $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect [$iterm getNet]
            lappend recheck_nets [$iterm getNet]
            puts [format "antenna recheck: diode at %s, %.0f %% of the limit" $pin [expr {100 * $share}]]
            incr recheck_count
        }
        global_connect

        # Legalization can move cells, so the nets of a moved instance lose
        # their wires with the changed nets.
        set recheck_places [dict create]
        foreach inst [$recheck_block getInsts] {
            dict set recheck_places [$inst getName] [$inst getLocation]
        }
        detailed_placement
        check_placement
        foreach inst [$recheck_block getInsts] {
            set name [$inst getName]
            if {[dict exists $recheck_places $name] && [dict get $recheck_places $name] eq [$inst getLocation]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend recheck_nets $net
                }
            }
        }
        foreach net [lsort -unique $recheck_nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route \
            -output_drc $build_dir/reports/route_drc.rpt \
            -output_maze $build_dir/reports/route_maze.log \
            -verbose 1
    }
    if {![dict size $recheck_pins]} break
}
puts "antenna recheck: $recheck_count diodes at pins within $route_antenna_margin % of the limit"
