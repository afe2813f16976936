# zblend_pair floorplan

source flow/pair/setup.tcl

read_verilog $env(PAIR_SYNTH_NETLIST)
link_design zblend_pair
source $env(SET_RC_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die from the block's abstract
set master [$db findMaster zblend]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set die_width [expr {$block_width + 2 * $RING_WIDTH}]
set die_height [expr {2 * $block_height + 2 * $RING_WIDTH}]
puts [format "floorplan: blocks %.3f x %.3f um, die %.3f x %.3f um" $block_width $block_height $die_width $die_height]

initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_INSET_X $CORE_INSET_Y [expr {$die_width - $CORE_INSET_X}] [expr {$die_height - $CORE_INSET_Y}]]
source $env(TRACKS_TCL)

# Check that u_hi's west and east pins fall on the pair's tracks
# They do when the block's height is whole M4 and M6 pitches.
foreach layer {M4 M6} {
    set pitch [[[$db getTech] findLayer $layer] getPitch]
    if {[$master getHeight] % $pitch} {
        error "floorplan: the block's height $block_height um is no whole number of $layer pitches"
    }
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Abut the blocks north over south, both R0
# The macro placer takes abutment for an overlap, so the origins are set in
# the database. u_hi's south pins then lie on u_lo's north pins.
foreach {name y} [list u_lo $RING_WIDTH u_hi [expr {$RING_WIDTH + $block_height}]] {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($RING_WIDTH * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Snap a position to a track of a pin layer
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
proc on_track {layer position} {
    global pin_tracks
    lassign [dict get $pin_tracks $layer] offset pitch
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Place each port at the offset of the block pin it serves
# A port shared by both blocks sits on the west edge halfway between their
# two pins, so that both branches of its net are the same length.
set unplaced {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set sides {}
    set positions {}
    set layer ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "zblend"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set inst_box [$inst getBBox]
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
        if {[$pin_box xMin] == [$inst_box xMin]} {
            lappend sides west
            lappend positions [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        } elseif {[$pin_box xMax] == [$inst_box xMax]} {
            lappend sides east
            lappend positions [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        } elseif {[$pin_box yMin] == [$inst_box yMin]} {
            lappend sides south
            lappend positions [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        } else {
            lappend sides north
            lappend positions [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        }
    }
    if {[llength [lsort -unique $sides]] != 1} {
        lappend unplaced "[$bterm getName] ($sides)"
        continue
    }
    set side [lindex $sides 0]
    set sum 0.0
    foreach value $positions {
        set sum [expr {$sum + $value}]
    }
    set position [on_track $layer [expr {$sum / [llength $positions]}]]
    switch $side {
        west { set location [list 0 $position] }
        east { set location [list $die_width $position] }
        south { set location [list $position 0] }
        north { set location [list $position $die_height] }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -force_to_die_boundary
}
if {[llength $unplaced]} {
    error "floorplan: ports without one block edge: [lrange $unplaced 0 9]"
}

# Buffer every port
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER

# Find ports that still meet a block pin
proc bare_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "zblend"} {
                lappend bare [$bterm getName]
                break
            }
        }
    }
    return $bare
}

# Buffer any port that the resizer left out
# A bus bit's brackets are kept out of the buffer's name, since the SPEF
# writer escapes them and the netlist does not, and the two would not match.
foreach port [bare_ports] {
    set base [string map {[ _ ] _} $port]
    insert_buffer -net $port -buffer_cell $PORT_BUFFER -buffer_name ${base}_port_buf -net_name ${base}_buffered
}
set bare [bare_ports]
if {[llength $bare]} {
    error "floorplan: [llength $bare] ports reach a block pin without a buffer: [lrange $bare 0 9]"
}
puts "floorplan: [llength [$block getBTerms]] ports, each with a buffer"

# Cut rows at the blocks and add taps
tapcell -distance $TAPCELL_DISTANCE \
    -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_HALO_X -halo_width_y $MACRO_HALO_Y

source flow/pair/pdn.tcl

report_design_area
save_stage floorplan
