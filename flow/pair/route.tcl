# zblend_pair routing

source flow/pair/setup.tcl

read_db $build/place.odb
source $env(SET_RC_TCL)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Route the ring's nets
global_route -guide_file $build/route.guide -congestion_report_file $build/route_congestion.rpt
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Draw each seam connection as a wire over both pins
# The blocks' north and south pins meet by abutment, so without a wire the
# extraction gives these nets nothing. The wire lies on the pins' own M5
# shapes and adds no metal outside them.
set block [ord::get_db_block]
set seam_layer [[ord::get_db_tech] findLayer M5]
set half_width [expr {[$seam_layer getWidth] / 2}]
set lo [$block findInst u_lo]
set hi [$block findInst u_hi]
set seam_nets 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[$net getSigType] ne "SIGNAL" || [llength $iterms] != 2 || [llength [$net getBTerms]]} {
        continue
    }
    set boxes [dict create]
    foreach iterm $iterms {
        dict set boxes [$iterm getInst] [$iterm getBBox]
    }
    if {![dict exists $boxes $lo] || ![dict exists $boxes $hi]} {
        continue
    }
    set south [dict get $boxes $lo]
    set north [dict get $boxes $hi]
    if {[$south xMin] != [$north xMin] || [$south yMax] != [$north yMin] || [$net getWire] ne "NULL"} {
        error "route: seam net [$net getName] is not a pair of abutted pins without a wire"
    }
    set x [expr {([$south xMin] + [$south xMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $seam_layer ROUTED
    $encoder addPoint $x [expr {[$south yMin] + $half_width}]
    $encoder addPoint $x [expr {[$north yMax] - $half_width}]
    $encoder end
    incr seam_nets
}
puts "route: $seam_nets seam wires"
if {$seam_nets != 98} {
    error "route: $seam_nets seam nets, expected 98"
}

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
