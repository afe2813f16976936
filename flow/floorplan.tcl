# zblend floorplan

source flow/setup.tcl
source flow/pins.tcl

read_verilog $build/synth.v
link_design zblend
read_sdc $func_sdc
source $env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro areas
# Each flop counts at the size of its scan twin, which replaces it below.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set rams {}
set motion_rams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QN(x\d_ASAP7_75t_\w+)$} [$master getName] -> edge rest]} {
        set master [$db findMaster SDF$edge$rest]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch [$master getName] {
            fakeram7_64x256 { lappend rams $inst }
            fakeram7_64x28 { lappend motion_rams $inst }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $rams] != 8 || [llength $motion_rams] != 2} {
    error "floorplan: expected 8 reference and 2 motion macros, found [llength $rams] and [llength $motion_rams]"
}
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]

# Keep the released outline
# The parent integrates the block by its abstract, so the core keeps the 492
# rows of release 1.0 whatever the cell area. The macros sit with their pins
# on the M4 tracks, which holds for this row count.
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set m4_pitch [expr {double([[[$db getTech] findLayer M4] getPitch]) / $dbu}]
set row_height 0.27
set site_width 0.054
set rows 492
if {abs(fmod($CORE_MARGIN + $rows * $row_height - $ram_height + 1e-6, $m4_pitch)) >= 2e-6} {
    error "floorplan: the north macros' pins are off the M4 tracks at $rows rows"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_height / $CORE_ASPECT_RATIO / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]

# Round the height down to whole M4 and M6 pitches
# Instances are stacked north over south, so the upper one's west and east
# pins stay on the parent's tracks only if the height is a whole number of
# both pitches (0.192 um). The top margin gives up the difference.
set m4_units [[[$db getTech] findLayer M4] getPitch]
set m6_units [[[$db getTech] findLayer M6] getPitch]
set stack_units $m4_units
while {$stack_units % $m6_units} {
    incr stack_units $m4_units
}
set height_units [expr {round(($core_height + 2 * $CORE_MARGIN) * $dbu)}]
set die_height [expr {double($height_units / $stack_units * $stack_units) / $dbu}]
if {$die_height - $core_height - $CORE_MARGIN < 1.0} {
    error "floorplan: the top margin is only [expr {$die_height - $core_height - $CORE_MARGIN}] um"
}
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $env(TRACKS_TCL)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Name each reference macro by buffer and bank
# Macro m of the reference buffer is buffer m / 4 (A, B) and bank m % 4.
proc ram_slot {inst} {
    if {![regexp {g_ram\\?\[(\d)} [$inst getName] -> macro]} {
        error "floorplan: cannot tell buffer and bank of [$inst getName]"
    }
    return [lindex {A B} [expr {$macro / 4}]][expr {$macro % 4}]
}
set slots {}
foreach inst $rams {
    dict set slots [ram_slot $inst] $inst
}
if {[dict size $slots] != 8} {
    error "floorplan: reference macros do not map to A0..A3 and B0..B3: [dict keys $slots]"
}

# Place the reference macros in facing pairs
# Bank 0 and 1 of both buffers face channel 1, banks 2 and 3 face channel 2.
# The macro has all its pins on its west edge, so the A macros are mirrored
# in x to face the channel. The south row is also mirrored in y, so that in
# both rows the read data pins start at the centre strip and the clock pin
# sits at the outer edge.
set core_left $CORE_MARGIN
set core_bottom $CORE_MARGIN
set core_top [expr {$CORE_MARGIN + $core_height}]
set channel_1 [expr {$core_left + $WEST_REGION_WIDTH + $ram_width}]
set channel_2 [expr {$channel_1 + $MACRO_CHANNEL_WIDTH + 2 * $ram_width + $MACRO_PAIR_GAP}]
set north_y [expr {$core_top - $ram_height}]
set south_y $core_bottom
set ram_places [list \
    A0 [list [expr {$channel_1 - $ram_width}] $north_y MY] \
    B0 [list [expr {$channel_1 + $MACRO_CHANNEL_WIDTH}] $north_y R0] \
    A1 [list [expr {$channel_1 - $ram_width}] $south_y R180] \
    B1 [list [expr {$channel_1 + $MACRO_CHANNEL_WIDTH}] $south_y MX] \
    A2 [list [expr {$channel_2 - $ram_width}] $north_y MY] \
    B2 [list [expr {$channel_2 + $MACRO_CHANNEL_WIDTH}] $north_y R0] \
    A3 [list [expr {$channel_2 - $ram_width}] $south_y R180] \
    B3 [list [expr {$channel_2 + $MACRO_CHANNEL_WIDTH}] $south_y MX]]
set east_region [expr {$core_left + $core_width - ($channel_2 + $MACRO_CHANNEL_WIDTH + $ram_width)}]
if {$east_region < 20.0} {
    error "floorplan: the east region is only $east_region um wide"
}
dict for {slot place} $ram_places {
    lassign $place x y orientation
    place_macro -macro_name [[dict get $slots $slot] getName] -location [list $x $y] -orientation $orientation
}

# Place the motion macros in the north-west corner
# Both face east toward the motion buffer logic and stay clear of the west
# pin band, which lies at mid-height.
set motion_master [[lindex $motion_rams 0] getMaster]
set motion_height [expr {double([$motion_master getHeight]) / $dbu}]
set halo_y [lindex $MACRO_PLACE_HALO 1]
set y [expr {$core_top - $motion_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $motion_rams] {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
    set y [expr {$y - $motion_height - 2 * $halo_y}]
}

# Place the pins from the pin order file
foreach pin [read_pin_order flow/zblend.pins $die_width $die_height] {
    lassign $pin port edge layer position
    switch $edge {
        west { set location [list 0 $position] }
        east { set location [list $die_width $position] }
        south { set location [list $position 0] }
        north { set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports missing from flow/zblend.pins: $unplaced"
}

# Cut rows around the macros and add taps
tapcell -distance $TAPCELL_DISTANCE \
    -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x [lindex $MACRO_PLACE_HALO 0] -halo_width_y [lindex $MACRO_PLACE_HALO 1]

# Stop on a row without a tap
# The tap step puts one at both ends of every row, the short rows beside
# the motion macros too.
set taps_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $TAP_CELL_NAME} {
        lassign [$inst getLocation] x y
        dict lappend taps_at $y $x
    }
}
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_at [$box yMin]]} {
        foreach x [dict get $taps_at [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        incr untapped
    }
}
if {$untapped} {
    error "floorplan: $untapped rows without a tap"
}
puts "floorplan: every row has a tap"

# Power grid
source flow/pdn.tcl

# Scan flops
# The swap makes new instances after the grid has connected the old ones, so
# connect their supply pins again.
source flow/scan.tcl
replace_scan_flops
global_connect

report_design_area
save_stage floorplan
