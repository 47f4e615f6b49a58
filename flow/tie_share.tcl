# ----------------------------------------------------------------------------
# tie_share.tcl : share tie cells among nearby loads
# ----------------------------------------------------------------------------

set tie_block     [ord::get_db_block]
set tie_dbu       [$tie_block getDbUnitsPerMicron]
set tie_core      [$tie_block getCoreArea]
set tie_span      [expr {round(2.0 * $place_tie_distance * $tie_dbu)}]
set tie_before    0
set tie_after     0
set tie_dropped   0
set tie_held      0
set tie_lines     {}

foreach {tie_cell tie_port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {

    # Ties and their loads
    # A tie on a port net, or with dont_touch on itself, its net or a load,
    # is left as it is.
    set ties  {}
    set loads {}
    foreach inst [$tie_block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_cell} continue
        incr tie_before
        set net [[$inst findITerm $tie_port] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            incr tie_dropped
            continue
        }
        set held [expr {[$inst isDoNotTouch] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0}]
        set net_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            if {![$iterm isInputSignal]} {
                error "tie_share: [$net getName] has a second driver"
            }
            if {[[$iterm getInst] isDoNotTouch]} {
                set held 1
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "tie_share: [[$iterm getInst] getName] is not placed"
            }
            lappend net_loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm $inst]
        }
        if {$held} {
            incr tie_held
            continue
        }
        lappend ties [list [$inst getName] $inst]
        lappend loads {*}$net_loads
    }
    set ties  [lsort -dictionary -index 0 $ties]
    set loads [lsort -dictionary -index 2 $loads]
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]

    # Bins of one span, so that a group's candidates lie in the 3 x 3 bins
    # around its first load
    array unset bin
    array unset taken
    set index 0
    foreach load $loads {
        lassign $load x y
        lappend bin([expr {$x / $tie_span}],[expr {$y / $tie_span}]) $index
        incr index
    }

    # Groups, west to east
    # Each group starts from the westmost free load and takes the nearest
    # free loads while the half-perimeter of its box stays within the span.
    # Its tie goes to the box centre, so that no load is further than
    # place_tie_distance from the tie in Manhattan distance.
    set groups {}
    set count [llength $loads]
    for {set seed 0} {$seed < $count} {incr seed} {
        if {[info exists taken($seed)]} continue
        lassign [lindex $loads $seed] seed_x seed_y
        set column [expr {$seed_x / $tie_span}]
        set row    [expr {$seed_y / $tie_span}]
        set candidates {}
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                set key [expr {$column + $i}],[expr {$row + $j}]
                if {![info exists bin($key)]} continue
                foreach other $bin($key) {
                    if {$other == $seed || [info exists taken($other)]} continue
                    lassign [lindex $loads $other] x y
                    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                    if {$distance <= $tie_span} {
                        lappend candidates [list $distance $other]
                    }
                }
            }
        }
        set candidates [lsort -integer -index 1 $candidates]
        set candidates [lsort -integer -index 0 $candidates]

        set members [list $seed]
        set lx $seed_x
        set ux $seed_x
        set ly $seed_y
        set uy $seed_y
        foreach candidate $candidates {
            if {[llength $members] == $place_tie_loads} break
            set other [lindex $candidate 1]
            lassign [lindex $loads $other] x y
            set new_lx [expr {min($lx, $x)}]
            set new_ux [expr {max($ux, $x)}]
            set new_ly [expr {min($ly, $y)}]
            set new_uy [expr {max($uy, $y)}]
            if {($new_ux - $new_lx) + ($new_uy - $new_ly) > $tie_span} continue
            lappend members $other
            lassign [list $new_lx $new_ux $new_ly $new_uy] lx ux ly uy
        }
        foreach member $members {
            set taken($member) 1
        }
        lappend groups [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] $members]
    }

    # Tie for each group
    # A group keeps the tie of one of its own loads, the one nearest to its
    # centre. Ties that already drive several loads can leave a group without
    # one of its own, and it then takes any tie left unclaimed.
    array unset claimed
    set owner {}
    set unowned {}
    foreach group $groups {
        lassign $group center_x center_y members
        set best ""
        set best_distance 0
        foreach member [lsort -integer $members] {
            set tie [lindex [lindex $loads $member] 4]
            if {[info exists claimed($tie)]} continue
            lassign [[$tie findITerm $tie_port] getAvgXY] found x y
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tie
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend unowned $group
            continue
        }
        set claimed($best) 1
        lappend owner [list $group $best]
    }
    foreach group $unowned {
        set free ""
        foreach entry $ties {
            set tie [lindex $entry 1]
            if {![info exists claimed($tie)]} {
                set free $tie
                break
            }
        }
        if {$free eq ""} {
            error "tie_share: more groups than $tie_cell cells"
        }
        set claimed($free) 1
        lappend owner [list $group $free]
    }

    # Move and reconnect
    # The tie is set with its output pin on the group centre, inside the
    # core. The legalizer moves it to the nearest free site.
    foreach entry $owner {
        lassign $entry group tie
        lassign $group center_x center_y members
        set tie_net  [[$tie findITerm $tie_port] getNet]
        set box      [$tie getBBox]
        lassign [[$tie findITerm $tie_port] getAvgXY] found pin_x pin_y
        set offset_x [expr {$pin_x - [$box xMin]}]
        set offset_y [expr {$pin_y - [$box yMin]}]
        set master   [$tie getMaster]
        set x [expr {max([$tie_core xMin], min($center_x - $offset_x, [$tie_core xMax] - [$master getWidth]))}]
        set y [expr {max([$tie_core yMin], min($center_y - $offset_y, [$tie_core yMax] - [$master getHeight]))}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED

        foreach member $members {
            set iterm [lindex [lindex $loads $member] 3]
            if {[$iterm getNet] ne $tie_net} {
                $iterm disconnect
                $iterm connect $tie_net
            }
        }
    }

    # Emptied ties
    foreach entry $ties {
        set tie [lindex $entry 1]
        if {[info exists claimed($tie)]} continue
        set net [[$tie findITerm $tie_port] getNet]
        if {[llength [$net getITerms]] != 1} {
            error "tie_share: [$tie getName] still drives [$net getName]"
        }
        odb::dbNet_destroy $net
        odb::dbInst_destroy $tie
    }

    # Check and figures
    set widest  0
    set longest 0
    foreach entry $owner {
        set tie [lindex $entry 1]
        set tie_net [[$tie findITerm $tie_port] getNet]
        lassign [[$tie findITerm $tie_port] getAvgXY] found tie_x tie_y
        set fanout [expr {[llength [$tie_net getITerms]] - 1}]
        if {$fanout > $place_tie_loads} {
            error "tie_share: [$tie getName] drives $fanout loads"
        }
        set widest [expr {max($widest, $fanout)}]
        foreach iterm [$tie_net getITerms] {
            if {[$iterm getInst] eq $tie} continue
            lassign [$iterm getAvgXY] found x y
            set longest [expr {max($longest, abs($x - $tie_x) + abs($y - $tie_y))}]
        }
    }
    foreach load $loads {
        set net [[lindex $load 3] getNet]
        if {$net eq "NULL"} {
            error "tie_share: [lindex $load 2] left floating"
        }
    }
    incr tie_after [llength $owner]
    lappend tie_lines [format "%-13s loads %5d  ties %5d -> %4d  largest fanout %d  farthest load %6.2f um" \
        $tie_cell [llength $loads] [llength $ties] [llength $owner] $widest [expr {double($longest) / $tie_dbu}]]
}

# Report
incr tie_after $tie_held
lappend tie_lines \
    [format "tie cells     %5d -> %5d  (%d without loads removed, %d left as they were)" \
        $tie_before $tie_after $tie_dropped $tie_held] \
    [format "bound         %d loads, %.2f um from the tie" $place_tie_loads $place_tie_distance]
set tie_report [open $build_dir/reports/tie_share.rpt w]
foreach line $tie_lines {
    puts "tie_share: $line"
    puts $tie_report $line
}
close $tie_report
