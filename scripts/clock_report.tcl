# Clock insertion delay and skew

if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

# Read the limits, the corner and the routed layout
set max_latency [expr {[info exists env(MAX_LATENCY_PS)] ? $env(MAX_LATENCY_PS) : 350.0}]
set max_skew [expr {[info exists env(MAX_SKEW_PS)] ? $env(MAX_SKEW_PS) : 80.0}]
set corner $env(CORNER)
set mode [expr {[info exists env(CLOCK_MODE)] ? $env(CLOCK_MODE) : "func"}]
set libraries [dict get {ss SS_LIBS tt TT_LIBS ff FF_LIBS} $corner]
foreach path [list $env(CLOCK_DEF) $env(CLOCK_SPEF)] {
    if {![file exists $path]} {
        puts "clock: $path is missing"
        exit 1
    }
}

# Load one corner alone
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env($libraries) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc constraints/zblend_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $env(CLOCK_SPEF)
puts "clock: corner $corner, mode $mode, $env(CLOCK_DEF), $env(CLOCK_SPEF)"

# Find the register clock pins behind each clock gate, through the buffers
# and inverters of its tree
set gated {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set queue [list [get_pins [get_full_name $gate]/GCLK]]
    while {[llength $queue]} {
        set driver [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
                lappend queue [get_pins -of_objects $cell -filter "direction == output"]
            } else {
                dict set gated [get_full_name $load] 1
            }
        }
    }
}

# Collect the late rising arrival at every register and macro clock pin
# A pin that the clock does not reach fails the report.
set arrivals {}
set gated_pins {}
set missing {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    sta::with_output_to_variable text {report_arrival -digits 3 $pin}
    set found 0
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $line -> clock early late]} {
            dict lappend arrivals $clock [list $late $name]
            if {[dict exists $gated $name]} {
                dict incr gated_pins $clock
            }
            set found 1
        }
    }
    if {!$found} {
        lappend missing $name
    }
}
if {![dict size $arrivals]} {
    puts "clock: no clock arrival found"
    exit 1
}
# Fail on a macro clock pin behind a gate
# The macros' chip enables keep them idle, and their pins belong on the
# free-running tree beside the registers.
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] && [dict exists $gated [get_full_name $pin]]} {
        lappend missing "[get_full_name $pin] (behind a clock gate)"
    }
}
if {[llength $missing]} {
    puts "FAIL [llength $missing] clock pins without a clock arrival or on a gated branch in $mode at $corner, such as [lindex $missing 0]"
    exit 1
}

# Judge each clock against the limits
set failures 0
dict for {clock pins} $arrivals {
    set sorted [lsort -real -index 0 $pins]
    lassign [lindex $sorted 0] earliest first_pin
    lassign [lindex $sorted end] latest last_pin
    set skew [expr {$latest - $earliest}]
    set verdict PASS
    if {$latest > $max_latency || $skew > $max_skew} {
        set verdict FAIL
        incr failures
    }
    set behind_gates [expr {[dict exists $gated_pins $clock] ? [dict get $gated_pins $clock] : 0}]
    puts [format "%s clock %s at %s in %s: %d pins, %d behind gates, insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
        $verdict $clock $corner $mode [llength $pins] $behind_gates $latest $max_latency $skew $max_skew]
    puts "    earliest $first_pin, latest $last_pin"
}
if {$failures} {
    exit 1
}
