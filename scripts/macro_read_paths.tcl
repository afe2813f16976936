# Worst path from each macro's read pins

if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

# Read one corner and the routed layout
set corner $env(CORNER)
set mode $env(READ_MODE)
set libraries [dict get {ss SS_LIBS tt TT_LIBS ff FF_LIBS} $corner]
foreach path [list $env(READ_DEF) $env(READ_SPEF) constraints/zblend_$mode.sdc] {
    if {![file exists $path]} {
        puts "FAIL read_paths: $path is missing"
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
read_def $env(READ_DEF)
set ::clock_tree_built 1
read_sdc constraints/zblend_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $env(READ_SPEF)
puts "read_paths: corner $corner, mode $mode, $env(READ_DEF), $env(READ_SPEF)"

# Report the worst setup path from each macro's read data
set_cmd_units -time ns -capacitance fF
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
if {[llength $macros] != 10} {
    puts "FAIL read_paths: [llength $macros] macros, not 10"
    exit 1
}
set worst {}
foreach macro $macros {
    set name [get_full_name $macro]
    set pins [get_pins $name/rd_out*]
    set ends [find_timing_paths -from $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "FAIL read_paths: no path from $name/rd_out"
        exit 1
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    puts [format "read_paths: %-42s %8.4f ns to %s" $name $slack [get_full_name [get_property $end endpoint]]]
    lappend worst [list $slack $name]
}
set first [lindex [lsort -real -index 0 $worst] 0]
puts [format "read_paths: worst %.4f ns from %s" {*}$first]
if {[info exists env(READ_REPORT)]} {
    report_checks -from [get_pins [lindex $first 1]/rd_out*] -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 4 > $env(READ_REPORT)
    puts "read_paths: wrote $env(READ_REPORT)"
}
