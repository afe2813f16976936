# Floorplan and scan targets

source flow/settings.tcl
source flow/pins.tcl
source flow/scan.tcl

# Read the placed design
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: $env(CHECK_DEF), floorplan $env(FLOORPLAN_DEF)"

set failures 0
proc judge {name ok detail} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

# Utilization at the floorplan, taps left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set channel [open $env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {![string match TAPCELL* $master_name]} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
}
close $channel
set utilization [expr {100.0 * $used / $core_area}]
judge utilization [expr {$utilization <= $CORE_UTILIZATION + 1.0}] \
    [format "%.1f%% at the floorplan, at most %d%%" $utilization $CORE_UTILIZATION]

# Outline
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set ratio [expr {double([$core dx]) / [$core dy]}]
judge outline [expr {abs($ratio - 1.0 / $CORE_ASPECT_RATIO) < 0.01 && [$die dx] == 267840 && [$die dy] == 134976}] \
    [format "die %.3f x %.3f um (released 267.840 x 134.976), core %.2f x %.2f um, width over height %.3f" \
        $die_width $die_height [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $ratio]

# Stack height
# An instance abutted on top of another keeps its west and east pins on the
# parent's M4 and M6 tracks only if the height is whole pitches of both.
set m4_units [[[$db getTech] findLayer M4] getPitch]
set m6_units [[[$db getTech] findLayer M6] getPitch]
judge stack_height [expr {[$die dy] % $m4_units == 0 && [$die dy] % $m6_units == 0}] \
    [format "height %.3f um, %.3f M4 and %.3f M6 pitches" $die_height \
        [expr {double([$die dy]) / $m4_units}] [expr {double([$die dy]) / $m6_units}]]

# Macro orientation and rows
set expected {A0 MY B0 R0 A1 R180 B1 MX A2 MY B2 R0 A3 R180 B3 MX}
set wrong {}
set rams 0
set motion_rams 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$master eq "fakeram7_64x256"} {
        incr rams
        if {![regexp {g_ram\\?\[(\d)} $name -> macro]} {
            lappend wrong "$name unnamed"
            continue
        }
        set slot [lindex {A B} [expr {$macro / 4}]][expr {$macro % 4}]
        set north [expr {$macro % 2 == 0}]
        set flush [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
        if {$orientation ne [dict get $expected $slot] || !$flush} {
            lappend wrong "$slot $orientation[expr {$flush ? {} : { not flush}}]"
        }
    } elseif {$master eq "fakeram7_64x28"} {
        incr motion_rams
        if {$orientation ne "MY" || [$box xMin] != [$core xMin]} {
            lappend wrong "[$inst getName] $orientation"
        }
    }
}
judge macros [expr {$rams == 8 && $motion_rams == 2 && ![llength $wrong]}] \
    "$rams reference and $motion_rams motion macros[expr {[llength $wrong] ? ", wrong: $wrong" : ", all as planned"}]"

# Keep-outs: no row and no cell inside a macro's halo
lassign $MACRO_PLACE_HALO halo_x halo_y
set halo_x [expr {round($halo_x * $dbu) - 1}]
set halo_y [expr {round($halo_y * $dbu) - 1}]
set intrusions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            lappend intrusions "row [$row getName] at [$inst getName]"
        }
    }
}
judge keep_outs [expr {![llength $intrusions]}] \
    "[llength $intrusions] rows inside a macro halo [lrange $intrusions 0 2]"

# Pins: side, layer and place from the pin order file
set misplaced {}
set listed {}
foreach pin [read_pin_order flow/zblend.pins $die_width $die_height] {
    lassign $pin port edge layer position
    dict set listed $port 1
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        lappend misplaced "$port missing"
        continue
    }
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    switch $edge {
        west { set ok [expr {[$shape xMin] == 0 && abs($y - $position) < 0.01}] }
        east { set ok [expr {[$shape xMax] == [$die xMax] && abs($y - $position) < 0.01}] }
        south { set ok [expr {[$shape yMin] == 0 && abs($x - $position) < 0.01}] }
        north { set ok [expr {[$shape yMax] == [$die yMax] && abs($x - $position) < 0.01}] }
    }
    if {!$ok || [[$shape getTechLayer] getName] ne $layer} {
        lappend misplaced "$port at [format {%.3f %.3f} $x $y] on [[$shape getTechLayer] getName]"
    }
}
foreach bterm [$block getBTerms] {
    if {![dict exists $listed [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend misplaced "[$bterm getName] not in the pin order file"
    }
}
# South pins and their north twins, and the pixel buses, at the same offsets
set twins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set twin [string map {s_scan_in n_scan_out pix_in_tdata pix_out_data pix_in_tvalid pix_out_valid
                          pix_in_tuser pix_out_user pix_in_tlast pix_out_last} $name]
    if {[string match s_* $name]} {
        set twin n_[string range $twin 2 end]
    }
    if {$twin eq $name} {
        continue
    }
    set other [$block findBTerm $twin]
    if {$other eq "NULL"} {
        lappend misplaced "$name has no twin $twin"
        continue
    }
    incr twins
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set other_box [[lindex [$other getBPins] 0] getBBox]
    set along [expr {[string match pix_* $name] ? {yCenter} : {xCenter}}]
    if {[$box $along] != [$other_box $along]} {
        lappend misplaced "$name and $twin apart"
    }
}
judge pins [expr {![llength $misplaced]}] \
    "[dict size $listed] ports and $twins twins checked[expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 4]" : {}}]"

# Routing layers and the grid's top layer
set top_level [[[$db getTech] findLayer M6] getRoutingLevel]
set layers_ok [expr {[[[$db getTech] findLayer $MIN_ROUTING_LAYER] getRoutingLevel] >= 1 && [[[$db getTech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel] <= $top_level}]
set high_wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                dict set high_wires [$layer getName] 1
            }
        }
    }
}
judge layers [expr {$layers_ok && ![dict size $high_wires]}] \
    "signals on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, supply wires above M6: [expr {[dict size $high_wires] ? [dict keys $high_wires] : {none}}]"

# Scan chains: count, clock purity and their ends
proc next_scan_pin {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
            lappend found {*}[next_scan_pin [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match n_scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}
set chained 0
set faults {}
set chain_count [tcl::mathop::+ {*}[dict values $SCAN_CHAINS]]
set chain_clocks [concat {*}[lmap {root share} $SCAN_CHAINS {lrepeat $share $root}]]
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "s_scan_in\[$index\]"]
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set last ""
    while 1 {
        set next [next_scan_pin $net]
        if {[llength $next] != 1} {
            lappend faults "chain $index breaks after $length flops"
            break
        }
        set next [lindex $next 0]
        if {[catch {$next getInst}]} {
            if {[$next getName] ne "n_scan_out\[$index\]"} {
                lappend faults "chain $index ends at [$next getName]"
            }
            break
        }
        set last [$next getInst]
        dict set clocks [clock_root $last] 1
        incr length
        set net [[$last findITerm QN] getNet]
    }
    incr chained $length
    if {[dict keys $clocks] ne [list [lindex $chain_clocks $index]]} {
        lappend faults "chain $index on clocks [dict keys $clocks]"
    }
    if {$last ne "" && [is_first_sync_stage $last]} {
        lappend faults "chain $index ends on synchronizer stage [$last getName]"
    }
    puts "check: chain $index, $length flops on [dict keys $clocks]"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
judge scan [expr {![llength $faults] && $chained == $scan_flops}] \
    "$chain_count chains hold $chained of $scan_flops scan flops[expr {[llength $faults] ? ", faults: $faults" : {}}]"

if {$failures} {
    puts "check: $failures targets missed"
    exit 1
}
puts "check: all targets met"
