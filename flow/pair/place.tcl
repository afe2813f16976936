# zblend_pair ring placement

source flow/pair/setup.tcl

read_db $build/floorplan.odb
source $env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the blocks' common outline
set lo_box [[$block findInst u_lo] getBBox]
set hi_box [[$block findInst u_hi] getBBox]
set blocks_x0 [$lo_box xMin]
set blocks_y0 [$lo_box yMin]
set blocks_x1 [$hi_box xMax]
set blocks_y1 [$hi_box yMax]
set margin [expr {round($RING_WIDTH * $dbu / 2)}]

# Start each unplaced cell at the mean of its pins
# The resizer has put the port buffers at their ports, so this places the
# ties. A cell whose mean falls over the blocks moves straight out to the
# middle of the nearest ring strip.
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                set box [$other getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        error "place: [$inst getName] has no signal pins"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$x > $blocks_x0 && $x < $blocks_x1 && $y > $blocks_y0 && $y < $blocks_y1} {
        set distances [list \
            west [expr {$x - $blocks_x0}] east [expr {$blocks_x1 - $x}] \
            south [expr {$y - $blocks_y0}] north [expr {$blocks_y1 - $y}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        switch $nearest {
            west { set x [expr {$blocks_x0 - $margin}] }
            east { set x [expr {$blocks_x1 + $margin}] }
            south { set y [expr {$blocks_y0 - $margin}] }
            north { set y [expr {$blocks_y1 + $margin}] }
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "place: $moved unplaced cells started at their pins"

# Legalize in the ring rows
detailed_placement
check_placement -verbose

# Report the cells that are the pair's own
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $counts {
    puts "place: $count $name"
}

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

save_stage place
