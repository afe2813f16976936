# zblend synthesis

# Read the output folder, the constraints and the RTL files from the command
# line, and the kit's files from the environment
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# Read the SS libraries, macros last since the first file sets the units
foreach lib $env(SS_LIBS) {
    read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(SC_LEFS) {
    read_lef $lef
}
flow_source $env(SET_RC_TCL)

# Bar cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN or DFFLQN. Scan
# flops are swapped in after the floorplan. FAx1, the kit's only full adder,
# is weak: the resamplers' carry-save trees built from it lost up to 60 ps
# after placement, against gates for about 9% more area.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* FAx1* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep registers by name and polarity for the register-paired checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep module borders for the counts by unit, optimizing across them
set_keep_hierarchy -all -across

# Keep the synchronizers whole
# Merged into the logic they feed, the reset bypass became gates in which
# s_test_mode no longer visibly closes the path from the reset pins, so the
# timer and the crossing search saw the raw reset at thousands of data pins.
set_keep_hierarchy {reset_sync* sync_2ff*}

# Clock gates
# Every gate is an instance in the RTL, whose registers keep their enables
# behind it, so synthesis infers none of its own.
set_clock_gating -off

# Read the design
read_rtl -top zblend -parameter COEF_PHASES=$env(COEF_PHASES) $rtl_files
# Map against the block's own port budgets
# With a pair allowance of 60 ps on the clk ports, synthesis traded the
# core's paths for the ports': after the tree the worst gate enable was
# 259 ps short against 83 ps without it, and global routing stayed 48 ps
# short. Layout repairs the ports to the allowance.
set pair_allowance 0
read_sdc -read_dir /opt/signoff $sdc

# Build with a late derate 5% above that of layout to leave room for what
# placement loses on wires
set_timing_derate -late 1.10 -cell_delay

# Build at the functional clock, with the inner stages that guide the
# equivalence check
synthesize -effort high -stages $out_dir/synth_stages
report_results > $out_dir/synth_results.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt

# Write the netlist with module paths in the cell names
write_netlist -flat -paths $out_dir/synth.v
report_cell_usage > $out_dir/synth_usage.rpt

# Count cells by module and threshold voltage, the macros left out
set units {}
set flavors {L 0 R 0 SL 0}
set total 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match fakeram* $master]} {
        continue
    }
    incr total
    set area [expr {$area + [get_property $cell area]}]
    set path [split $name ./]
    set unit [expr {[llength $path] > 2 ? [join [lrange $path 0 1] .] : [llength $path] > 1 ? [lindex $path 0] : "top"}]
    dict incr units $unit
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
        dict incr flavors $flavor
    }
}

set report [open $out_dir/synth_cells.rpt w]
puts $report "cells $total"
puts $report [format "area_um2 %.1f" $area]
foreach flavor {L R SL} {
    puts $report [format "vt_%s %d %.1f%%" $flavor [dict get $flavors $flavor] \
        [expr {100.0 * [dict get $flavors $flavor] / max($total, 1)}]]
}
foreach unit [lsort [dict keys $units]] {
    puts $report [format "unit %-34s %d" $unit [dict get $units $unit]]
}
close $report
puts "synthesis: $total cells, [format %.1f $area] um2, counts in $out_dir/synth_cells.rpt"
