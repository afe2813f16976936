# Worst reset, crossing and recovery paths

if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

# Load one corner of the routed block
set corner $env(BOUND_CORNER)
set libraries [dict get {ss SS_LIBS ff FF_LIBS} $corner]
foreach path [list $env(BOUND_DEF) $env(BOUND_SPEF)] {
    if {![file exists $path]} {
        puts "FAIL bound paths: $path is missing"
        exit 1
    }
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env($libraries) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $env(BOUND_DEF)
set ::clock_tree_built 1
set sdc constraints/zblend_func.sdc
if {[info exists env(BOUND_SDC)]} {
    set sdc $env(BOUND_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $env(BOUND_SPEF)
set_cmd_units -time ps -capacitance fF
puts "bound paths: $env(BOUND_DEF) at [string toupper $corner] in func, $sdc"

# Report the worst path of each kind
# Setup and recovery are read at SS, hold and removal at FF.
set delay [dict get {ss max ff min} $corner]
set kinds [list \
    "rst_n bound" [list -from [get_ports rst_n]] \
    "presetn bound" [list -from [get_ports presetn]] \
    "pclk to clk crossing" [list -from [get_clocks pclk] -to [get_clocks clk]] \
    "clk to pclk crossing" [list -from [get_clocks clk] -to [get_clocks pclk]]]
set failed 0
foreach {name options} $kinds {
    set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        if {$delay eq "min"} {
            continue
        }
        puts "FAIL bound paths: no $name path at $corner"
        set failed 1
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    puts [format "bound paths: %-22s %s slack %+.1f ps, %s to %s" $name \
        [expr {$delay eq "max" ? "setup" : "hold"}] $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if {$slack < 0} {
        set failed 1
    }
}
# Check the falls of the outputs that a synchronized reset gates
# A reset pin's assertion reaches these through its synchronizer's clear arc
# within the cycle, so the constraints must trace that arc and bound the path.
# Setup is read at SS; the paths carry no hold check.
if {$delay eq "max"} {
    if {!$::sta_preset_clear_arcs_enabled} {
        puts "FAIL bound paths: the constraints leave the synchronizers' clear arcs untraced"
        set failed 1
    }
    set gated {rst_n {pix_in_tready mv_tready ref_tready win_valid pix_out_valid} presetn {s_pready}}
    foreach {reset outputs} $gated {
        foreach output $outputs {
            set ends [find_timing_paths -from [get_ports $reset] -to [get_ports $output] -path_delay max -unconstrained]
            if {![llength $ends]} {
                puts "FAIL bound paths: no bounded path from $reset to $output, untraced or false"
                set failed 1
                continue
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            set points [get_property $end points]
            set arrival [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            if {$slack > 1e6} {
                puts [format "FAIL bound paths: %s to %s is unbounded, %.1f ps" $reset $output $arrival]
                set failed 1
                continue
            }
            puts [format "bound paths: %-22s setup slack %+.1f ps, %s to %s, %.1f ps from the pin" "reset fall" $slack \
                $reset $output $arrival]
            if {$slack < 0} {
                set failed 1
            }
        }
    }
}

# Check that only the reset ports reach the asynchronous pins
# The synchronizers' flops are the only ones with asynchronous pins, and the
# ports reach them under the bounds above, so no recovery or removal check
# lies inside a clock. Any other start point would need one.
set async_pins [get_pins -hierarchical -filter "lib_pin_name == RESETN || lib_pin_name == SETN"]
set starts {}
foreach pin $async_pins {
    foreach start [get_fanin -to $pin -startpoints_only] {
        set name [get_full_name $start]
        if {$name ni {rst_n presetn} && ![string match */SETN $name] && ![string match */RESETN $name]} {
            lappend starts $name
        }
    }
}
if {![llength $async_pins]} {
    puts "FAIL bound paths: no asynchronous reset pin found"
    set failed 1
} elseif {[llength $starts]} {
    puts "FAIL bound paths: asynchronous pins reached from [lsort -unique $starts]"
    set failed 1
} else {
    puts "bound paths: recovery and removal: [llength $async_pins] asynchronous pins, reached only from rst_n and presetn"
}
if {$failed} {
    puts "FAIL bound paths"
    exit 1
}
puts "PASS bound paths at [string toupper $corner]"
