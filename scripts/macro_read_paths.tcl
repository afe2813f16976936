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

set_cmd_units -time ns -capacitance fF

# Time the bypass paths from the macros' input registers
# They run through the test words into the crossbar's column registers and
# the motion vector, and only capture has them.
if {[info exists env(BYPASS_PATHS)]} {
    set sources [get_cells {u_ref_path.u_ref_buf.write_data_q* u_ref_path.u_ref_buf.address_q*
        u_ref_path.u_ref_buf.enable_q* u_ref_path.u_ref_buf.write_q* u_motion_buf.write_*
        u_motion_buf.read_addr_q* u_motion_buf.read_q* macro_test_q*}]
    set sink_cells [get_cells {u_ref_path.u_win_xbar.column_* u_motion_buf.mv_*}]
    set sinks {}
    foreach cell $sink_cells {
        lappend sinks {*}[get_pins [get_full_name $cell]/D]
    }
    puts "bypass_paths: [llength $sources] macro input registers, [llength $sinks] data pins of the registers behind the macros"
    if {![llength $sources] || ![llength $sinks]} {
        puts "FAIL bypass_paths: no register found on one side"
        exit 1
    }
    set delay [expr {$corner eq "ff" ? "min" : "max"}]
    set ends [find_timing_paths -from $sources -to $sinks -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "bypass_paths: no $delay path in $mode at $corner"
        exit [expr {$mode eq "capture"}]
    }
    set end [lindex $ends 0]
    puts [format "bypass_paths: worst %s slack %.4f ns in %s at %s, from %s to %s" $delay [get_property $end slack] \
        $mode $corner [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if {$mode ne "capture"} {
        puts "FAIL bypass_paths: $mode times a bypass path"
        exit 1
    }
    if {[info exists env(READ_REPORT)]} {
        report_checks -from $sources -to $sinks -path_delay $delay -format full_clock_expanded \
            -fields {slew cap fanout input_pins} -digits 4 > $env(READ_REPORT)
        puts "bypass_paths: wrote $env(READ_REPORT)"
    }
    exit 0
}

# Report the worst setup path from each macro's read data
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
