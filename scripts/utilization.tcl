# Core utilization at the floorplan and at the end

if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

# The floorplan keeps the released outline, so its utilization may not pass
# the specification's starting utilization of 53% by more than a point. At the end, clock tree, repair and hold cells may add up to
# 7 points, which is what the core leaves for routing.
set target [expr {[info exists env(START_UTILIZATION_PCT)] ? $env(START_UTILIZATION_PCT) : 53.0}]
set end_limit [expr {[info exists env(MAX_END_UTILIZATION_PCT)] ? $env(MAX_END_UTILIZATION_PCT) : 60.0}]
foreach path [list $env(FLOORPLAN_DEF) $env(CHECK_DEF)] {
    if {![file exists $path]} {
        puts "utilization: $path is missing"
        exit 1
    }
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}

read_def $env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Sum the area of a master, fill and taps left out
proc counted_area {master} {
    global dbu
    if {$master eq "NULL" || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        return 0.0
    }
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sum the final cells and macros
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [counted_area [$inst getMaster]]}]
}
set end [expr {100.0 * $used / $core_area}]
puts [format "utilization: %s, %.1f of %.1f um2, %.1f%%" $env(CHECK_DEF) $used $core_area $end]

# Sum the floorplan's cells and macros from its COMPONENTS
# The floorplan has the same core, so only its components are read.
set used 0.0
set in_components 0
set channel [open $env(FLOORPLAN_DEF)]
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set used [expr {$used + [counted_area [$db findMaster $master_name]]}]
    }
}
close $channel
set start [expr {100.0 * $used / $core_area}]
puts [format "utilization: %s, %.1f of %.1f um2, %.1f%%" $env(FLOORPLAN_DEF) $used $core_area $start]

set failures 0
if {$start > $target + 1.0} {
    puts [format "FAIL utilization at the floorplan %.1f%% (at most %.0f%% and a point)" $start $target]
    incr failures
} else {
    puts [format "PASS utilization at the floorplan %.1f%% (at most %.0f%% and a point)" $start $target]
}
if {$end > $end_limit} {
    puts [format "FAIL utilization at the end %.1f%% (limit %.0f%%)" $end $end_limit]
    incr failures
} else {
    puts [format "PASS utilization at the end %.1f%% (limit %.0f%%)" $end $end_limit]
}
if {$failures} {
    exit 1
}
