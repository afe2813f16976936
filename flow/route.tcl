# zblend routing

source flow/setup.tcl
source flow/reports.tcl

read_db $build/cts.odb
read_mode func
source $env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# Route signals on M2 to M6 and the clock trunks on M4 to M6
# M1 carries the cells' pins and rails and takes only pin access.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_routing_layers -clock M4-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25

# Route globally and stop on overflow
if {[catch {global_route -guide_file $build/route.guide -congestion_report_file $build/groute_congestion.rpt} message]} {
    puts "route: global routing left overflow, see $build/groute_congestion.rpt"
    error "route: $message"
}
estimate_parasitics -global_routing
report_stage groute_first

# Count gcell edges over the adjusted capacity
# The adjustment keeps a quarter of each layer's tracks back, so an edge
# listed here can still have free tracks.
proc count_congestion {path} {
    set count 0
    if {[file exists $path]} {
        set channel [open $path]
        foreach line [split [read $channel] "\n"] {
            if {[string match "violation type*" $line]} {
                incr count
            }
        }
        close $channel
    }
    return $count
}
set congested_edges [count_congestion $build/groute_congestion.rpt]
puts "route: $congested_edges gcell edges over the adjusted capacity"

# Repair on the global routes in every mode
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 12
read_mode shift
repair_timing -hold -hold_margin 12
read_mode capture
repair_timing -hold -hold_margin 12
read_mode func
repair_design
repair_test_nets

# Repair hold again in every mode
# repair_design rebuffers nets that sit near their slew limits, and on the
# SRAMs' long write-data nets that undid the hold buffers (-6.6 ps at FF).
repair_timing -hold -hold_margin 12
read_mode shift
repair_timing -hold -hold_margin 12
read_mode capture
repair_timing -hold -hold_margin 12
read_mode func
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage groute
save_stage groute
set metrics [open $build/groute_metrics.txt a]
puts $metrics "congested_edges [count_congestion $build/groute_congestion.rpt]"
close $metrics

# Stop before detailed routing on a far miss
# Setup has come out a few ps better on extracted wires than on the global
# routes, and the ECO stage repairs small misses, so up to 10 ps of setup
# and 5 ps of hold short are let through.
set setup_wns [worst_slack -max -corner ss]
set hold_wns [worst_slack -min -corner ff]
if {$setup_wns < -10.0 || $hold_wns < -5.0} {
    error [format "route: setup %.1f ps at SS and hold %.1f ps at FF on the global routes, detailed routing not started" \
        $setup_wns $hold_wns]
}

# Check antennas
# The kit's LEF has no antenna rules and the kit no diode cell, so this
# only confirms that nothing is reported.
set antenna_faults [check_antennas -report_file $build/groute_antenna.rpt]
if {$antenna_faults} {
    error "route: $antenna_faults antenna faults on the global routes"
}

# Route in detail
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Fill every row with decap cells and fillers
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Count router violations
set drc_count 0
if {[file exists $build/route_drc.rpt]} {
    set channel [open $build/route_drc.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type*" [string trim $line]]} {
            incr drc_count
        }
    }
    close $channel
}
puts "route: $drc_count router violations"

# Save before extraction, which drops the router's patches
save_stage route

# Extract and time the routed design
set rules [file join [file dirname $env(SET_RC_TCL)] rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef $build/route.spef
report_stage route $build/route.spef
set metrics [open $build/route_metrics.txt a]
puts $metrics "drc $drc_count"
puts $metrics "congested_edges [count_congestion $build/groute_congestion.rpt]"
close $metrics
