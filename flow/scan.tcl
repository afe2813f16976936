# Scan insertion

# Swap every flop for its scan twin and open the clock gates in shift
# ASAP7's DFFHQN and SDFH both store D inverted on QN, so the swap keeps the
# function. Flops with an asynchronous reset have no scan twin and stay.
proc replace_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm s_scan_en] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge size flavor]} {
            continue
        }
        set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavor}]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"

    # Open in shift every clock gate whose test pin synthesis tied low
    # The RTL's own gates take gates_open (s_scan_en) already and are left
    # as they are. Synthesis puts their pins on the s_scan_en port's net,
    # which has no driving cell, so a net with a port counts as wired.
    set gates {}
    set wired 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_net [[$inst findITerm SE] getNet]
        set driver [$test_net getFirstOutput]
        if {[llength [$test_net getBTerms]]
                || ($driver ne "NULL" && $driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]])} {
            incr wired
            continue
        }
        lappend gates $inst
    }
    puts "scan: $wired clock gates have their test pin wired by the RTL"
    foreach gate $gates {
        set test_pin [$gate findITerm SE]
        set old_net [$test_pin getNet]
        $test_pin disconnect
        $test_pin connect $scan_enable
        remove_if_unused $old_net
    }
    puts "scan: [llength $gates] clock gates opened in shift by this step"
}

# Remove a net that drives nothing, with a tie or buffer cell that drove it
proc remove_if_unused {net} {
    if {$net eq "NULL" || $net eq ""} {
        return
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            return
        }
    }
    foreach driver $drivers {
        set inst [$driver getInst]
        if {[regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
            set input_net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input_net [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            remove_if_unused $input_net
        }
    }
    odb::dbNet_destroy $net
}

# The port that clocks a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flop that drives a D pin, through buffers
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
            return $source
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

# A synchronizer's first stage takes data from a flop of the other clock
proc is_first_sync_stage {inst} {
    set source [data_source $inst]
    if {$source eq ""} {
        return 0
    }
    set root [clock_root $source]
    return [expr {$root ne "" && $root ne [clock_root $inst]}]
}

# Stitch the chains by location
# chains_by_clock gives the number of chains of each clock port, in the order
# of their scan port indices. Each clock's flops are cut into columns of equal
# count by x, and each column is a chain from south to north. SDFH has only
# QN, so every stage inverts the shifted data.
proc stitch_scan_chains {chains_by_clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Group the scan flops by clock
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_root $inst]
        if {![dict exists $chains_by_clock $root]} {
            error "scan: [$inst getName] is clocked by '$root', which has no chains"
        }
        dict lappend domains $root $inst
    }

    # Cut each clock's flops into columns and order each from south to north
    set chains {}
    dict for {root share} $chains_by_clock {
        set by_x [lsort -integer -index 1 [lmap inst [dict get $domains $root] {list $inst {*}[$inst getLocation]}]]
        set count [llength $by_x]
        for {set column 0} {$column < $share} {incr column} {
            set first [expr {$column * $count / $share}]
            set last [expr {($column + 1) * $count / $share - 1}]
            set members [lsort -integer -index 2 [lrange $by_x $first $last]]
            set x [lindex $members 0 1]
            lappend chains [list $x $root [lmap member $members {lindex $member 0}]]
        }
    }

    # End each chain on the eligible flop of its clock nearest its n_scan_out
    # pin, since that output keeps only 320 ps from its register in func. A
    # flop taken from another chain is swapped for this chain's last flop, so
    # the lengths stay balanced. A synchronizer's first stage and a flop that
    # drives a port may not end a chain.
    set ends {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] x root flops
        set pin_box [[lindex [[$block findBTerm "n_scan_out\[$index\]"] getBPins] 0] getBBox]
        set best {}
        set best_distance 0
        for {set other 0} {$other < [llength $chains]} {incr other} {
            lassign [lindex $chains $other] other_x other_root other_flops
            if {$other_root ne $root} {
                continue
            }
            set position 0
            foreach inst $other_flops {
                lassign [$inst getLocation] fx fy
                set distance [expr {abs($fx - [$pin_box xCenter]) + abs($fy - [$pin_box yCenter])}]
                if {($best eq "" || $distance < $best_distance) && ![dict exists $ends $inst]
                    && ![is_first_sync_stage $inst] && ![llength [[[$inst findITerm QN] getNet] getBTerms]]} {
                    set best [list $other $position]
                    set best_distance $distance
                }
                incr position
            }
        }
        if {$best eq ""} {
            error "scan: chain $index has no flop that may end it"
        }
        lassign $best other position
        set end [lindex $chains $other 2 $position]
        if {$other == $index} {
            set flops [lreplace $flops $position $position]
        } else {
            lset chains $other 2 $position [lindex $flops end]
            set flops [lrange $flops 0 end-1]
        }
        lset chains $index 2 [concat $flops [list $end]]
        dict set ends $end 1
    }

    # Wire each chain from s_scan_in to n_scan_out
    set index 0
    foreach chain $chains {
        lassign $chain x root flops
        set scan_out [$block findBTerm "n_scan_out\[$index\]"]
        set scan_in [$block findBTerm "s_scan_in\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL" || $net eq ""} {
            set net [odb::dbNet_create $block "s_scan_in\[$index\]"]
            $scan_in connect $net
        }
        foreach inst $flops {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        set old_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        remove_if_unused $old_net

        puts [format "scan: chain %d on %s, %d flops, column from x %.1f um" $index $root [llength $flops] [expr {double($x) / $dbu}]]
        incr index
    }
}
