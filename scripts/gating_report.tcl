# Clock gating checks at the gates' enables

if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

# Read the corner, the mode and the routed layout
set corner $env(CORNER)
set mode $env(GATING_MODE)
set out_dir $env(GATING_OUT)
set libraries [dict get {ss SS_LIBS tt TT_LIBS ff FF_LIBS} $corner]
foreach path [list $env(GATING_DEF) $env(GATING_SPEF)] {
    if {![file exists $path]} {
        puts "gating: $path is missing"
        exit 1
    }
}
file mkdir $out_dir

# Load one corner alone
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env($libraries) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $env(GATING_DEF)
set ::clock_tree_built 1
read_sdc constraints/zblend_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $env(GATING_SPEF)
puts "gating: corner $corner, mode $mode, $env(GATING_DEF), $env(GATING_SPEF)"

# Find the enable pin of every clock gate
# Spare gates have their pins tied and no clock, so they are left out.
set enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {[string match spare_* [get_full_name $gate]]} {
        continue
    }
    lappend enables [get_pins [get_full_name $gate]/ENA]
}
if {![llength $enables]} {
    puts "FAIL gating: no clock gate found in $env(GATING_DEF)"
    exit 1
}
puts "gating: [llength $enables] clock gate enables"

# Report the worst paths into the enables
# Times are in ns with four digits, as in the sign-off reports, so that the
# same reader takes both. The input pins split wire delay from cell delay.
set_cmd_units -time ns -capacitance fF
foreach {delay name} {max setup min hold} {
    set ends [find_timing_paths -to $enables -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "FAIL gating: no $name path into a clock gate enable"
        exit 1
    }
    set end [lindex $ends 0]
    puts [format "gating: worst %s %.4f ns at %s" $name [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
    report_checks -to $enables -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 4 > $out_dir/$name.rpt
    puts "gating: wrote $out_dir/$name.rpt"
}

# Time s_scan_en into the scan and test pins
# s_scan_en falls before each capture edge and rises after it, but both
# modes hold it by case analysis. In shift, with that case taken off, the
# pin is timed as an input with the mode's budget.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports s_scan_en]
    set test_pins [get_pins -hierarchical -filter "lib_pin_name == SE"]
    foreach {delay name} {max setup min hold} {
        set ends [find_timing_paths -from [get_ports s_scan_en] -to $test_pins -path_delay $delay \
            -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            puts "FAIL gating: no $name path from s_scan_en to a test pin"
            exit 1
        }
        set slack [get_property [lindex $ends 0] slack]
        puts [format "gating: s_scan_en worst %s %.4f ns at %s, over %d SE pins" $name $slack \
            [get_full_name [get_property [lindex $ends 0] endpoint]] [llength $test_pins]]
        report_checks -from [get_ports s_scan_en] -to $test_pins -path_delay $delay \
            -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 4 > $out_dir/scan_enable_$name.rpt
        if {$slack < 0} {
            puts "FAIL gating: s_scan_en misses $name at its test pins"
            exit 1
        }
    }
}
