# zblend spare cells

# Sample the rows on a grid of about 2 um
# The rows are cut around the macros and their halos, so every sample lies
# in the standard-cell area.
proc spare_row_points {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {2 * $dbu}]
    set points {}
    set index 0
    foreach row [$block getRows] {
        incr index
        if {$index % 8} {
            continue
        }
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            lappend points [list $x $y]
        }
    }
    return $points
}

# Give each point its distance to the nearest centre
proc spare_distances {points centres} {
    set distances {}
    foreach point $points {
        lassign $point x y
        set nearest 1e30
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        lappend distances $nearest
    }
    return $distances
}

# Choose group centres until every point is within reach
# Each new centre is the point farthest from the centres so far, starting
# with the point nearest the middle of the core.
proc spare_centres {points reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    set distances [spare_distances $points [list $middle]]
    set first [lsearch -real -exact $distances [tcl::mathfunc::min {*}$distances]]
    set centres [list [lindex $points $first]]
    set distances [spare_distances $points $centres]
    while {[tcl::mathfunc::max {*}$distances] > $reach_um * $dbu} {
        set farthest [lsearch -real -exact $distances [tcl::mathfunc::max {*}$distances]]
        set centre [lindex $points $farthest]
        lappend centres $centre
        lassign $centre cx cy
        set updated {}
        foreach point $points distance $distances {
            lassign $point x y
            lappend updated [expr {min($distance, hypot($x - $cx, $y - $cy))}]
        }
        set distances $updated
    }
    return $centres
}

# Find the clock port behind a register's clock pin
proc spare_clock_root {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set iterm [$driver findITerm CLK]
    }
    return ""
}

# Pick the clock of most registers within 15 um of a centre
# A group with no register nearby takes clk.
proc spare_group_clock {centre registers} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $centre cx cy
    set votes [dict create clk 0 pclk 0]
    foreach {x y clock} $registers {
        if {abs($x - $cx) + abs($y - $cy) < 15 * $dbu && [dict exists $votes $clock]} {
            dict incr votes $clock
        }
    }
    expr {[dict get $votes pclk] > [dict get $votes clk] ? "pclk" : "clk"}
}

# Place spare groups over the standard-cell area
# Every input is tied low through tie cells of SPARE_TIE_FANOUT loads and
# every output is left open. The flops of the mix are clocked from clk, and
# a group among mostly pclk registers gets SPARE_PCLK_FLOPS more on pclk.
# The flops stay off the scan chains. The spare clock gates have their
# clock tied low too. Gates and ties are dont_touch, and the flops are left
# free, because the tree builder stops on a dont_touch sink.
proc insert_spares {} {
    global SPARE_GROUP SPARE_GATE_EVERY SPARE_REACH SPARE_TIE_FANOUT SPARE_PCLK_FLOPS
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]

    set points [spare_row_points]
    set centres [spare_centres $points $SPARE_REACH]
    puts "spares: [llength $centres] groups over [llength $points] row samples, reach $SPARE_REACH um"

    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend registers $x $y [spare_clock_root [$inst findITerm CLK]]
        }
    }

    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    set cells 0
    set group 0
    foreach centre $centres {
        lassign $centre cx cy
        set cx [expr {$cx / $site * $site}]
        set prefix [format spare_%02d $group]
        set mix $SPARE_GROUP
        if {$group % $SPARE_GATE_EVERY == 0} {
            lappend mix gate ICGx1_ASAP7_75t_R 1
        }
        if {[spare_group_clock $centre $registers] eq "pclk"} {
            lappend mix pflop SDFHx1_ASAP7_75t_R $SPARE_PCLK_FLOPS
        }

        # Make the cells and collect their inputs
        set inputs {}
        set fixed {}
        foreach {kind master_name count} $mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
                $inst setLocation $cx $cy
                $inst setPlacementStatus PLACED
                incr cells
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    if {$kind in {flop pflop} && [[$iterm getMTerm] getName] eq "CLK"} {
                        $iterm connect [$block findNet [expr {$kind eq "flop" ? "clk" : "pclk"}]]
                    } else {
                        lappend inputs $iterm
                    }
                }
                if {$kind ni {flop pflop}} {
                    lappend fixed $inst
                }
            }
        }

        # Tie the inputs low in bundles
        set tie_index 0
        for {set first 0} {$first < [llength $inputs]} {incr first $SPARE_TIE_FANOUT} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$tie_index]
            $tie setLocation $cx $cy
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${prefix}_tie_net$tie_index]
            [$tie findITerm L] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $SPARE_TIE_FANOUT - 1}]] {
                $iterm connect $net
            }
            lappend fixed $tie
            $net setDoNotTouch 1
            incr tie_index
            incr cells
        }
        foreach inst $fixed {
            $inst setDoNotTouch 1
        }
        incr group
    }
    global_connect
    puts "spares: $cells cells in $group groups"
}

# Measure the reach of the placed groups
# A group's place is the mean of its cells' places. The reach is the
# farthest row sample from its nearest group, and the count is the fewest
# groups that any row sample has within 50 um.
proc spare_reach {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sums {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {![dict exists $sums $group]} {
            dict set sums $group {0 0 0}
        }
        lassign [dict get $sums $group] sx sy count
        dict set sums $group [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
    set centres {}
    dict for {group sum} $sums {
        lassign $sum sx sy count
        lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    if {![llength $centres]} {
        error "spares: no spare cells in the design"
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_*_flop* [$inst getName]]} {
            lappend flops [$inst getLocation]
        }
    }
    if {[llength $flops] < 12} {
        error "spares: [llength $flops] clk spare flops, fewer than 12"
    }

    # Find the farthest row point from its nearest, second and fourth group
    # and from its twelfth clk spare flop
    set points [spare_row_points]
    set reach {0 0 0 0}
    foreach point $points {
        lassign $point x y
        set to_groups {}
        foreach centre $centres {
            lassign $centre cx cy
            lappend to_groups [expr {hypot($x - $cx, $y - $cy)}]
        }
        set to_groups [lsort -real $to_groups]
        set to_flops {}
        foreach flop $flops {
            lassign $flop fx fy
            lappend to_flops [expr {hypot($x - $fx, $y - $fy)}]
        }
        set to_flops [lsort -real $to_flops]
        set distances [list [lindex $to_groups 0] [lindex $to_groups 1] [lindex $to_groups 3] [lindex $to_flops 11]]
        set reach [lmap old $reach new $distances {expr {max($old, $new)}}]
    }
    lmap distance $reach {expr {$distance / double($dbu)}}
}
