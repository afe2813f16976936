# Cell density in the macro channels and the centre strip

if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}
if {![file exists $env(CHECK_DEF)]} {
    puts "FAIL density: $env(CHECK_DEF) is missing"
    exit 1
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the regions from the reference macros
# A channel runs between the east edge of an A macro and the west edge of its
# B macro, and the centre strip between the two macro rows.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $boxes] != 8} {
    puts "FAIL density: [llength $boxes] reference macros, not 8"
    exit 1
}
set north [lsort -integer -index 0 [lmap box $boxes {if {[lindex $box 1] > [$core yCenter]} {set box} else continue}]]
set south [lsort -integer -index 0 [lmap box $boxes {if {[lindex $box 1] < [$core yCenter]} {set box} else continue}]]
set strip_low [lindex [lsort -integer -index 3 $south] end 3]
set strip_high [lindex [lsort -integer -index 1 $north] 0 1]
set regions {}
foreach {a b} $north name {channel_1 channel_2} {
    lappend regions [list $name [lindex $a 2] [$core yMin] [lindex $b 0] [$core yMax]]
}
lappend regions [list centre_strip [lindex $north 0 0] $strip_low [lindex $north end 2] $strip_high]

# Sum the logic cells inside each region
# Fill, decap and taps are left out, spares counted. A cell counts where its
# centre lies.
proc logic_cell {master} {
    expr {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]
          && ![string match DECAP* [$master getName]]}
}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![logic_cell $master]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set region_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    puts [format "density: %-13s x %.2f to %.2f, y %.2f to %.2f um: %6d cells, %7.1f of %7.1f um2, %.1f%%" \
        $name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($y1) / $dbu}] $count $area $region_area [expr {100.0 * $area / $region_area}]]
}
