# Paths from the stream ports

# Read a DEF with its wire estimate, or else a synthesized netlist, at SS in
# func, with the clock trees from the clock tree stage on
set out $env(PORT_OUT)
set layout [info exists env(PORT_DEF)]
set design [expr {$layout ? $env(PORT_DEF) : $env(PORT_NETLIST)}]
if {![file exists $design]} {
    puts "FAIL port paths: $design is missing"
    exit 1
}
if {$layout} {
    read_lef $env(TECH_LEF)
    foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
        read_lef $lef
    }
}
foreach lib [concat $env(SS_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
if {$layout} {
    read_def $design
} else {
    read_verilog $design
    link_design zblend
}
set ::clock_tree_built [info exists env(PORT_CTS)]
read_sdc constraints/zblend_func.sdc
set_cmd_units -time ps -capacitance fF
if {$layout} {
    source $env(SET_RC_TCL)
    estimate_parasitics -placement
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "port paths: $design, SS, func, [expr {$layout ? {placement estimate} : {no wires}}]"

# List every endpoint of the stream ports and win_ready, and the worst paths
set names {pix_in_tvalid pix_in_tuser pix_in_tlast ref_tvalid ref_tuser ref_tlast
           mv_tvalid mv_tuser mv_tlast win_ready}
set ports [get_ports $names]
report_checks -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack -format end > $out.ends.rpt
report_checks -from $ports -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $out.worst.rpt

# Give the worst slack from each port
foreach name $names {
    set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
    puts [format "port paths: %-14s %8.1f ps  %s" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
puts "port paths: endpoints in $out.ends.rpt, ten worst paths in $out.worst.rpt"
