# Placed design checks

source flow/settings.tcl

set failures 0
proc fail {kind detail} {
    global failures
    puts "FAIL $kind: $detail"
    incr failures
}

# Read the kit, one corner and the placed design
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(SS_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $env(CHECK_DEF)
puts "check_placed: $env(CHECK_DEF)"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Record every pattern of a constraint query that finds nothing
# Each pattern of a query is looked up alone, since one that matches would
# hide another that does not. Queries with -quiet or -of_objects are left
# alone, and so are those made inside the timer's own procedures.
set empty_queries {}
proc check_query {command arguments} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-quiet -of_objects}} {
            return
        } elseif {$word in {-filter -hsc}} {
            lappend options $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    foreach pattern $patterns {
        if {![llength [unchecked_$command -quiet {*}$options [list $pattern]]]} {
            lappend ::empty_queries "$command $pattern"
        }
    }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        check_query COMMAND $args
        return [unchecked_COMMAND {*}$args]
    }]
}

# Read each mode's constraints and look for gaps
foreach {mode sdc} $env(CHECK_MODES) {
    puts "check_placed: mode $mode from $sdc"
    set empty_queries {}
    set_mode $mode
    define_scene $mode -mode $mode -liberty [concat $env(SS_LIBS) $env(MACRO_LIBS)]
    if {[catch {read_sdc $sdc} message]} {
        fail constraints "$mode: $sdc stops with: $message"
        continue
    }
    foreach query $empty_queries {
        fail constraints "$mode: $query matches nothing"
    }
    sta::with_output_to_variable gaps {check_setup -verbose}
    set gaps [string trim $gaps]
    if {$gaps eq ""} {
        puts "check_placed: $mode: every endpoint and port is constrained"
        continue
    }
    foreach line [split $gaps "\n"] {
        if {[regexp {^Warning: (.*)} [string trim $line] -> warning]} {
            fail timing "$mode: $warning"
        } else {
            puts "    [string trim $line]"
        }
    }
}

# Macros: placed, inside the core, pins on tracks, apart from each other
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
puts "check_placed: [llength $macros] macros"
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macro "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macro "$name at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]) leaves the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail macro "$name origin ($x $y) is off the manufacturing grid"
    }

    # Check that each signal pin is centred on a track of its layer
    set off_track {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL" || $tracks eq ""} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set lines [$tracks getGridY]
        } else {
            set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set lines [$tracks getGridX]
        }
        if {[lsearch -exact -integer -sorted $lines $centre] < 0} {
            lappend off_track "[[$iterm getMTerm] getName] on [$layer getName] at $centre"
        }
    }
    if {[llength $off_track]} {
        fail macro "$name has [llength $off_track] pins off their tracks, first [lindex $off_track 0]"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set a [[lindex $macros $first] getBBox]
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail macro "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}

# Legal placement of every cell
if {[catch {check_placement -verbose} message]} {
    fail placement $message
} else {
    puts "check_placed: placement is legal"
}

# Supply grid and the supply pins of every instance
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || !$connected} {
        fail supply "$net grid has unconnected shapes or instances: $connected"
    } else {
        puts "check_placed: $net grid is connected"
    }
}
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $kind} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    fail supply "[llength $open_pins] of $supply_pins supply pins are not on their supply, first [lrange $open_pins 0 4]"
} else {
    puts "check_placed: all $supply_pins supply pins of [llength [$block getInsts]] instances are connected"
}

if {$failures} {
    puts "check_placed: FAIL, $failures faults"
    exit 1
}
puts "check_placed: PASS"
