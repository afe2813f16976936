# Failing endpoints of a stage by unit and path group

if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

# Read the stage's layout at SS in func
set def $env(STAGE_DEF)
set out $env(STAGE_OUT)
set margin [expr {[info exists env(STAGE_MARGIN)] ? $env(STAGE_MARGIN) : 30.0}]
foreach path [list $def] {
    if {![file exists $path]} {
        puts "FAIL stage paths: $path is missing"
        exit 1
    }
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(SS_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $def
set ::clock_tree_built [expr {[info exists env(STAGE_SPEF)] || [info exists env(STAGE_CTS)]}]
read_sdc constraints/zblend_func.sdc
source $env(SET_RC_TCL)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_cmd_units -time ps -capacitance fF

# Parasitics from the stage's SPEF, else from placement
if {[info exists env(STAGE_SPEF)]} {
    read_spef $env(STAGE_SPEF)
    set source "SPEF $env(STAGE_SPEF)"
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}
puts "stage paths: $def, $source, SS, func, margin $margin ps"

# Name the unit of a pin, with ref_path split into its parts
proc unit_of {name} {
    if {[string first / $name] < 0} {
        return ports
    }
    set parts [split [lindex [split $name /] 0] .]
    set depth [expr {[lindex $parts 0] eq "u_ref_path" ? 2 : 1}]
    if {[llength $parts] <= $depth} {
        return top
    }
    return [join [lrange $parts 0 $depth-1] .]
}

# Sort a path into its group by its ends
proc group_of {end} {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    set start_clock [get_property $end startpoint_clock]
    set stop_clock [get_property $end endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set stop_clock [expr {$stop_clock eq "" ? "" : [get_name $stop_clock]}]
    if {$start in {rst_n presetn}} {
        return reset_bound
    }
    if {$start_clock ne "" && $stop_clock ne "" && $start_clock ne $stop_clock} {
        return crossing_bound
    }
    if {[string first / $start] < 0 || [string first / $stop] < 0} {
        return ports
    }
    set start_cell [get_cells -of_objects [get_pins $start]]
    if {[string match fakeram* [get_property $start_cell ref_name]]} {
        return macro_read
    }
    set stop_cell [get_cells -of_objects [get_pins $stop]]
    if {[string match ICG* [get_property $stop_cell ref_name]]} {
        return gating
    }
    return register
}

# Count the endpoints below zero and below the margin
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
set counts {}
foreach end $ends {
    set slack [get_property $end slack]
    set key "[unit_of [get_full_name [get_property $end endpoint]]] [group_of $end]"
    foreach {limit name} [list 0.0 below_zero $margin below_margin] {
        if {$slack < $limit} {
            dict incr counts "$name $key"
            if {![dict exists $counts "worst $key"] || $slack < [dict get $counts "worst $key"]} {
                dict set counts "worst $key" $slack
            }
        }
    }
}
set channel [open $out.units.rpt w]
puts $channel "# $def, $source, SS, func; endpoints below 0 and below $margin ps"
puts $channel [format "%-28s %-15s %8s %8s %10s" unit group below_0 below_m worst_ps]
set keys {}
foreach key [dict keys $counts] {
    if {[lindex $key 0] eq "below_margin"} {
        lappend keys [lrange $key 1 end]
    }
}
foreach key [lsort $keys] {
    set zero [expr {[dict exists $counts "below_zero $key"] ? [dict get $counts "below_zero $key"] : 0}]
    puts $channel [format "%-28s %-15s %8d %8d %10.1f" {*}$key $zero \
        [dict get $counts "below_margin $key"] [dict get $counts "worst $key"]]
}
close $channel
puts "stage paths: [llength $ends] endpoints below $margin ps, counts in $out.units.rpt"

# Write the ten worst paths with their cells
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out.worst.rpt
puts "stage paths: ten worst paths in $out.worst.rpt"
puts "stage paths: worst setup [format %.1f [worst_slack -max]] ps"
