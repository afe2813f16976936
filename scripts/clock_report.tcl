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

# Collect the late rising arrival at every register and macro clock pin
set arrivals {}
foreach pin [all_registers -clock_pins] {
    sta::with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $line -> clock early late]} {
            dict lappend arrivals $clock [list $late [get_full_name $pin]]
        }
    }
}
if {![dict size $arrivals]} {
    puts "clock: no clock arrival found"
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
    puts [format "%s clock %s at %s in %s: %d pins, insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
        $verdict $clock $corner $mode [llength $pins] $latest $max_latency $skew $max_skew]
    puts "    earliest $first_pin, latest $last_pin"
}
if {$failures} {
    exit 1
}
