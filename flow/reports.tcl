# Stage reports after the clock tree

if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

# Load the constraints of one mode
# Reading the other mode's SDC on top replaces its clocks, case analysis,
# delays and bounds. The reset false paths of func stay in force in shift,
# where they only cover paths that the 10 ns bound already holds.
# The SDC sets the output loads again, which the timer counts correctly on
# extracted wires only once the SPEF is read after it.
proc read_mode {mode {spef ""}} {
    set ::clock_tree_built 1
    read_sdc constraints/zblend_$mode.sdc
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef
    }
}

# Repair the nets behind the test pins with the pins free
# gates_open reaches every clock gate across the core, and it is constant
# under either mode's case analysis, so repair_design passes it over.
proc repair_test_nets {} {
    unset_case_analysis [get_ports {s_scan_en s_test_mode}]
    repair_design
    read_mode func
}

# Count placed standard cells, taps and fill left out
# Spare cells are counted in the total and on their own, and decap cells
# apart from the rest of the fill.
proc count_cells {} {
    set cells 0
    set area 0.0
    set spares 0
    set spare_area 0.0
    set decaps 0
    set decap_area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match DECAP* [$master getName]]} {
            incr decaps
            set decap_area [expr {$decap_area + $cell_area}]
        }
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $cell_area}]
        }
    }
    return [list $cells $area $spares $spare_area $decaps $decap_area]
}

# Write the timing reports and figures of a stage in both modes
proc report_stage {name {spef ""}} {
    global build
    set metrics [open $build/${name}_metrics.txt w]
    lassign [count_cells] cells area spares spare_area decaps decap_area
    puts $metrics "cells $cells"
    puts $metrics [format "cell_area_um2 %.1f" $area]
    puts $metrics "spare_cells $spares"
    puts $metrics [format "spare_area_um2 %.1f" $spare_area]
    puts $metrics "decap_cells $decaps"
    puts $metrics [format "decap_area_um2 %.1f" $decap_area]
    sta::with_output_to_variable text {report_design_area}
    if {[regexp {area ([\d.]+) um} $text -> design_area]} {
        puts $metrics "design_area_um2 $design_area"
    }
    foreach mode {shift capture func} {
        read_mode $mode $spef
        report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
            > $build/${name}_${mode}_paths_ss.rpt
        report_checks -corner ss -path_delay max -group_path_count 5000 -slack_max 0 -format end \
            > $build/${name}_${mode}_violators_ss.rpt
        report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $build/${name}_${mode}_hold_ff.rpt
        puts $metrics "setup_wns_ss_${mode}_ps [format %.1f [worst_slack -max -corner ss]]"
        puts $metrics "setup_tns_ss_${mode}_ps [format %.1f [total_negative_slack -max -corner ss]]"
        puts $metrics "hold_wns_ff_${mode}_ps [format %.1f [worst_slack -min -corner ff]]"
        puts $metrics "hold_tns_ff_${mode}_ps [format %.1f [total_negative_slack -min -corner ff]]"
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${name}_electrical.rpt
    set channel [open $build/${name}_electrical.rpt]
    set electrical [regexp -all {\(VIOLATED\)} [read $channel]]
    close $channel
    puts $metrics "electrical_violations $electrical"
    set clock_report [open $build/${name}_clock.rpt w]
    foreach corner {ss ff} {
        puts $clock_report "corner $corner"
        sta::with_output_to_variable text {report_clock_latency -corner $corner -digits 1}
        puts $clock_report $text
        sta::with_output_to_variable text {report_clock_skew -corner $corner -digits 1}
        puts $clock_report $text
    }
    close $clock_report
    close $metrics
    puts "$name: [string map {\n {, }} [string trim [read [open $build/${name}_metrics.txt]]]]"
}
