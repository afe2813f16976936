# Threshold voltage recovery on the routed design

# The flavours of an ASAP7 cell share footprint and pins, so swapMaster
# changes the master alone, and the wires and the extracted SPEF stay valid.
set swap_spef $build/eco.spef
set swap_start [clock seconds]

# Count cells by flavour, and the leakage at both corners
proc report_leakage {label} {
    set counts {SL 0 L 0 R 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "vt_swap: %s SLVT %d, LVT %d, RVT %d of %d cells, SLVT share %.1f%%" $label \
        [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total \
        [expr {100.0 * [dict get $counts SL] / $total}]]
    foreach corner {ss ff} {
        sta::with_output_to_variable text {report_power -corner $corner -digits 6}
        regexp {\nMacro\s+\S+\s+\S+\s+(\S+)} $text -> macros
        regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $text -> leakage
        puts [format "vt_swap: %s leakage at %s %.4f mW, %.4f mW of it in standard cells" \
            $label $corner [expr {$leakage * 1e3}] [expr {($leakage - $macros) * 1e3}]]
    }
}

# Report the worst slacks of every mode, leaving func loaded
proc report_slacks {label} {
    foreach mode {shift capture func} {
        load_mode $mode
        puts [format "vt_swap: %s %s setup %.1f ps at SS, hold %.1f ps at FF" $label $mode \
            [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
    }
}

# Load a mode unless it is loaded
# Swaps keep the timing current, so a mode is read again only to change it.
set loaded_mode ""
proc load_mode {mode} {
    if {$mode ne $::loaded_mode} {
        read_mode $mode $::swap_spef
        set ::loaded_mode $mode
    }
}

report_leakage before
report_slacks before

# Collect the cells on the paths between the ports and the registers
# The pair's flat timing reads those paths about 58 ps tighter than the
# block's own budgets do, so they keep their flavour. The walk stops at
# registers, clock gates and macros, which it takes in, and leaves out the
# clocks and the constant test pins, whose nets reach every flop.
proc port_path_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
                || [$bterm getName] in {clk pclk s_scan_en s_test_mode}} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list $net]
        set seen {}
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] == $forward} {
                    continue
                }
                set inst [$iterm getInst]
                dict set cells [$inst getName] 1
                if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach next [$inst getITerms] {
                    set next_net [$next getNet]
                    if {$next_net ne "NULL" && [$next getSigType] ni {POWER GROUND}
                            && [$next isOutputSignal] == $forward} {
                        lappend queue $next_net
                    }
                }
            }
        }
    }
    return $cells
}
set port_cells [port_path_cells]
puts "vt_swap: [dict size $port_cells] cells on port paths keep their flavour"

# Gather the cells that may change flavour
# Cells that drive a clock net are the tree's buffers and inverters and the
# clock gates.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] 1
}
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]
            || [regexp {^(TAPCELL|TIEHI|TIELO|ICG)} [$master getName]]
            || [regexp {(^|[./])spare_} [$inst getName]]
            || [dict exists $port_cells [$inst getName]]} {
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
            set clock 1
        }
    }
    if {!$clock} {
        lappend candidates $inst
    }
}
puts "vt_swap: [llength $candidates] cells may change flavour"

proc flavour_of {inst} {
    regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour
    return $flavour
}

# Give a cell another flavour where that master has the same footprint
proc swap_flavour {inst flavour} {
    set master [$inst getMaster]
    regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] _ASAP7_75t_$flavour name
    set target [[ord::get_db] findMaster $name]
    if {$target eq "NULL" || [$target getWidth] != [$master getWidth]
            || [$target getHeight] != [$master getHeight]} {
        return 0
    }
    return [$inst swapMaster $target]
}

proc worst_pin_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc net_cells {net} {
    lmap iterm [$net getITerms] {[$iterm getInst] getName}
}

# Name the cells around each path of the loaded mode that misses a bound
# Each miss gives the cells on the path, and then every cell that shares a
# net with them. Those load the path or drive a side input, whose slew the
# timer merges into the path's at the shared output.
proc path_failures {mode} {
    set setup [dict get $::bounds $mode setup]
    set hold [dict get $::bounds $mode hold]
    set paths [concat \
        [find_timing_paths -path_delay max -corner ss -slack_max [expr {$setup - 1e-3}] \
            -group_path_count 1000 -endpoint_path_count 1] \
        [find_timing_paths -path_delay min -corner ff -slack_max [expr {$hold - 1e-3}] \
            -group_path_count 1000 -endpoint_path_count 1]]
    set failures {}
    foreach path $paths {
        set on_path {}
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm ne "NULL"} {
                lappend on_path [$iterm getInst]
            }
        }
        set nearby {}
        foreach inst [lsort -unique $on_path] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend nearby {*}[net_cells [$iterm getNet]]
                }
            }
        }
        set on_path [lmap inst $on_path {$inst getName}]
        lappend failures [list $on_path $nearby [get_full_name [get_property $path endpoint]]]
    }
    return $failures
}

# List the pins with a slew, capacitance or fanout miss
proc electrical_pins {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return $pins
}

# Name the cells on each net with a new electrical miss
proc electrical_failures {} {
    set failures {}
    foreach pin [electrical_pins] {
        set iterm [[ord::get_db_block] findITerm $pin]
        if {$iterm ne "NULL" && $pin ni $::electrical_before} {
            set cells [net_cells [$iterm getNet]]
            lappend failures [list $cells $cells $pin]
        }
    }
    return $failures
}

# Undo the swaps of a batch until every mode meets its bounds
# The cells on failing paths go back first, then the cells around them, and
# the whole batch only where neither holds a swapped cell. After any undo the
# check starts again from func.
proc undo_failures {batch flavour} {
    set undone 0
    set modes {func shift capture}
    set index 0
    while {$index < [llength $modes]} {
        set mode [lindex $modes $index]
        load_mode $mode
        set failures [concat [path_failures $mode] [electrical_failures]]
        if {![llength $failures]} {
            incr index
            continue
        }
        set hits {}
        foreach level {0 1} {
            foreach failure $failures {
                foreach name [lindex $failure $level] {
                    if {[dict exists $batch $name]} {
                        lappend hits $name
                    }
                }
            }
            if {[llength $hits]} {
                break
            }
        }
        if {![llength $hits]} {
            puts "vt_swap: no swapped cell near [lindex $failures 0 2] in $mode, the batch goes back"
            set hits [dict keys $batch]
        }
        if {![llength $hits]} {
            break
        }
        set hits [lsort -unique $hits]
        foreach name $hits {
            swap_flavour [dict get $batch $name] $flavour
            dict unset batch $name
        }
        incr undone [llength $hits]
        puts "vt_swap: $mode has [llength $failures] misses, [llength $hits] cells go back"
        set index 0
    }
    load_mode func
    return $undone
}

# Set the bounds of each check
# Setup keeps 7 ps above the 30 ps target, because sign-off extracts and
# times afresh, and read the swapped 1.7 block 3.7 ps worse than the flow
# did (a crossbar path with a 58-load net, 6.5 ps worse). A bound never
# exceeds the slack found before the swap, so a miss that the swap did not
# cause is neither chased nor made worse. The electrical misses already
# present are left alone for the same reason.
set setup_bound 37.0
set hold_bound 10.0
set bounds {}
set electrical_before {}
foreach mode {shift capture func} {
    load_mode $mode
    dict set bounds $mode setup [expr {min($setup_bound, [worst_slack -max -corner ss])}]
    dict set bounds $mode hold [expr {min($hold_bound, [worst_slack -min -corner ff])}]
    lappend electrical_before {*}[electrical_pins]
}

# Swap in batches by slack, SLVT to LVT and then LVT to RVT
# Flops take part. Their setup, hold and clock-to-output change with the
# flavour, and the checks after each batch cover them as they do the logic.
# The slacks of a batch are all taken before its first swap.
set swapped {SL 0 L 0}
foreach {from to} {SL L L R} {
    foreach threshold {300 200 150 110 80 60 45} {
        set slacks {}
        foreach inst $candidates {
            if {[flavour_of $inst] eq $from} {
                dict set slacks $inst [worst_pin_slack $inst]
            }
        }
        set batch {}
        dict for {inst slack} $slacks {
            if {$slack > $threshold && [swap_flavour $inst $to]} {
                dict set batch [$inst getName] $inst
            }
        }
        set undone [undo_failures $batch $from]
        dict incr swapped $from [expr {[dict size $batch] - $undone}]
        puts [format "vt_swap: %s to %s above %d ps, %d swapped, %d undone, setup %.1f ps at SS" \
            $from $to $threshold [dict size $batch] $undone [worst_slack -max -corner ss]]
    }
}

# Report the result
puts "vt_swap: [dict get $swapped SL] cells from SLVT to LVT, [dict get $swapped L] from LVT to RVT"
report_leakage after
report_slacks after
puts "vt_swap: [llength [electrical_pins]] slew, capacitance and fanout misses in func,\
    [llength $electrical_before] in every mode before"
puts "vt_swap: done in [expr {[clock seconds] - $swap_start}] s"
