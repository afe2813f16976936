# zblend_pair routing

source flow/pair/setup.tcl

read_db $build/place.odb
source $env(SET_RC_TCL)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Route the ring's nets
global_route -guide_file $build/route.guide -congestion_report_file $build/route_congestion.rpt
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Fill every row of the ring
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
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
if {$drc_count > 0} {
    error "route: $drc_count router violations in $build/route_drc.rpt"
}

# Save the routed design
save_stage route
