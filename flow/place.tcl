# zblend placement

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

read_db $build/floorplan.odb
read_sdc $func_sdc
source $env(SET_RC_TCL)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Place once to order the scan chains by location
global_placement -density $PLACE_DENSITY
stitch_scan_chains $SCAN_CHAINS
save_stage scan

# Buffer the ports
# The test pins are under case analysis, which buffer_ports passes over;
# repair_design -case_ports builds their trees below.
buffer_ports

# Timing-driven placement at both corners
global_placement -timing_driven -density $PLACE_DENSITY

# Add the spare groups, which detailed placement then legalizes
insert_spares

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose
save_stage place

# Stop if a point of the rows is far from every spare group
lassign [spare_reach] spare_reach_um spare_reach_2_um spare_reach_4_um spare_flop_reach_um
puts [format "place: from every row point, the nearest spare group within %.1f um, two within %.1f, four within %.1f" \
    $spare_reach_um $spare_reach_2_um $spare_reach_4_um]
puts [format "place: twelve clk spare flops within %.1f um of every row point" $spare_flop_reach_um]
if {$spare_reach_um > 30.0} {
    error [format "place: a row point lies %.1f um from the nearest spare group" $spare_reach_um]
}

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/place_paths_ss.rpt
report_checks -corner ss -path_delay max -group_path_count 5000 -slack_max 0 -format end > $build/place_violators_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -digits 1 > $build/place_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

# Sum the failing endpoints by unit, with ref_path split into its parts
set units {}
set channel [open $build/place_violators_ss.rpt]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s.*\s(-[\d.]+) \(VIOLATED\)} $line -> endpoint slack]} {
        continue
    }
    set path [split $endpoint .]
    set depth [expr {[lindex $path 0] eq "u_ref_path" ? 2 : 1}]
    set unit [expr {[llength $path] > $depth ? [join [lrange $path 0 $depth-1] .] : "ports"}]
    dict lappend units $unit $slack
}
close $channel
set summary [open $build/place_units_ss.rpt w]
puts $summary [format "%-28s %9s %10s %10s" unit endpoints worst_ps total_ps]
foreach unit [lsort [dict keys $units]] {
    set slacks [dict get $units $unit]
    puts $summary [format "%-28s %9d %10.1f %10.1f" $unit [llength $slacks] \
        [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
}
close $summary

# Stop on open paths and supplies
sta::with_output_to_variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "place: the constraints leave endpoints or clocks open"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "place: $net has unconnected shapes"
    }
}

# Write the figures of the stage
set cells 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr cells
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
}
set metrics [open $build/place_metrics.txt w]
puts $metrics "cells $cells"
puts $metrics "spare_cells $spares"
puts $metrics [format "spare_reach_um %.1f" $spare_reach_um]
puts $metrics [format "spare_reach_2_groups_um %.1f" $spare_reach_2_um]
puts $metrics [format "spare_reach_4_groups_um %.1f" $spare_reach_4_um]
puts $metrics [format "spare_reach_12_flops_um %.1f" $spare_flop_reach_um]
puts $metrics "setup_wns_ss_ps [format %.1f [worst_slack -max -corner ss]]"
puts $metrics "setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner ss]]"
puts $metrics "hold_wns_ff_ps [format %.1f [worst_slack -min -corner ff]]"
close $metrics
puts "place: [read [open $build/place_metrics.txt]]"
