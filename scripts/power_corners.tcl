# Power at the SS, TT and FF corners

if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

set build $env(BUILD)
set figures_dir $build/power_corners
set corners {ss tt ff}

# Print the table of all three corners and stop
# Each corner's figures come from a session of its own, so a corner whose
# file is missing failed or has not been run.
if {![info exists env(POWER_CORNER)]} {
    set figures {}
    foreach corner $corners {
        set path $figures_dir/$corner.txt
        if {![file exists $path]} {
            puts "power: $path is missing"
            exit 1
        }
        set channel [open $path]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^(\S+) (.+)$} $line -> key value]} {
                dict set figures $corner $key $value
            }
        }
        close $channel
    }
    set rows {
        sequential_internal "sequential cells" internal
        sequential_switching "" switching
        sequential_leakage "" leakage
        sequential_total "" total
        combinational_internal "combinational cells" internal
        combinational_switching "" switching
        combinational_leakage "" leakage
        combinational_total "" total
        clock_internal "clock network" internal
        clock_switching "" switching
        clock_leakage "" leakage
        clock_total "" total
        cells_internal "standard cells" internal
        cells_switching "" switching
        cells_leakage "" leakage
        cells_total "" total
        sram_internal "SRAM (typical view)" internal
        sram_switching "" switching
        sram_leakage "" leakage
        sram_total "" total
        total_internal "block" internal
        total_switching "" switching
        total_leakage "" leakage
        total_total "" total
        sram_allowance "SRAM allowance" total
        total_with_allowance "block with SRAM allowance" total
        leakage_LVT "standard cell leakage" LVT
        leakage_RVT "" RVT
        leakage_SLVT "" SLVT
        count_LVT "standard cells" LVT
        count_RVT "" RVT
        count_SLVT "" SLVT
        leakage_clock_LVT "clock network leakage" LVT
        leakage_clock_RVT "" RVT
        leakage_clock_SLVT "" SLVT
        count_clock_LVT "clock network cells" LVT
        count_clock_RVT "" RVT
        count_clock_SLVT "" SLVT
        pins_annotated "activity" "pins set"
        pins_unannotated "" "pins unset"
        nets_unannotated "" "nets unset"
    }
    set table {}
    lappend table "Power of [dict get $figures tt design] on the sign-off workload (mW)"
    lappend table [format "%-26s %-10s %11s %11s %11s" "" "" SS TT FF]
    lappend table [format "%-26s %-10s %11s %11s %11s" "" "" \
        {*}[lmap corner $corners {dict get $figures $corner conditions}]]
    foreach {key label part} $rows {
        set values [lmap corner $corners {dict get $figures $corner $key}]
        if {[regexp {^(count|pins|nets)_} $key]} {
            lappend table [format "%-26s %-10s %11d %11d %11d" $label $part {*}$values]
        } else {
            lappend table [format "%-26s %-10s %11.3f %11.3f %11.3f" $label $part {*}$values]
        }
    }
    lappend table ""
    lappend table "The SRAM figures are those of the typical Liberty view at every corner, so they are estimates."
    lappend table "The SRAM allowance is the specification's power per SRAM instance (power.macro_mw), added as the sign-off power check adds it."
    lappend table "Leakage by threshold voltage is summed over the standard cells of each flavour, fill, decap and taps left out."
    lappend table "The clock network's cells are those that drive a clock net: tree buffers, clock gates and clock port buffers."
    set output [open $build/power_corners.txt w]
    foreach line $table {
        puts $line
        puts $output $line
    }
    close $output
    puts "power: wrote $build/power_corners.txt"
    exit 0
}

# Check the corner and every input
set corner $env(POWER_CORNER)
if {$corner ni $corners} {
    puts "power: unknown corner $corner"
    exit 1
}
set libraries [concat $env([string toupper $corner]_LIBS) $env(MACRO_LIBS)]
set limits_file [expr {[info exists env(POWER_LIMITS)] ? $env(POWER_LIMITS) : "signoff/zblend.limits.toml"}]
set sdc constraints/zblend_func.sdc
set inputs [list $env(TECH_LEF) {*}$env(SC_LEFS) {*}$env(MACRO_LEFS) {*}$libraries \
    $env(POWER_DEF) $env(POWER_SPEF) $env(POWER_ACTIVITY) $sdc $limits_file]
foreach path $inputs {
    if {![file isfile $path]} {
        puts "power: $path is missing"
        exit 1
    }
}
file mkdir $figures_dir
file delete $figures_dir/$corner.txt

# Load this corner alone
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $libraries {
    read_liberty $lib
}
read_def $env(POWER_DEF)

# Read the func constraints with the clock trees propagated, then the SPEF
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $env(POWER_SPEF)
puts "power: corner $corner, $env(POWER_DEF), $env(POWER_SPEF)"

# Apply the workload's activity
# The activity file sets each pin and port through sta::set_power_pin_activity
# and sta::set_power_input_port_activity, with transitions per second and the
# duty. The router's timer has neither command, so they are given here on top
# of set_power_activity, which counts transitions per time unit.
set time_unit [sta::time_ui_sta 1.0]
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * $::time_unit}] -duty $duty
    }
}
if {[info commands ::sta::set_power_input_port_activity] eq ""} {
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * $::time_unit}] -duty $duty
    }
}
# Create the namespace first, since the file only fills the array ::so::activity.
namespace eval ::so {}
if {[catch {source $env(POWER_ACTIVITY)} message]} {
    puts "power: FAIL the activity $env(POWER_ACTIVITY) could not be read: $message"
    exit 1
}

# Count the pins and nets that have an activity of their own
# A pin without one takes a default or propagated rate, so a workload that
# matched too few names must fail instead of giving a figure. Output ports
# and clock ports are left unset by the file, and take the rate of their
# driver or clock.
set min_annotated [expr {[info exists env(POWER_MIN_ANNOTATED_PCT)] ? $env(POWER_MIN_ANNOTATED_PCT) : 95.0}]
sta::with_output_to_variable text {report_activity_annotation -report_unannotated}
set annotated 0
set unannotated 0
set unannotated_nets 0
set unset_outputs 0
set unset_clocks 0
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
        if {$source eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        if {[get_property $pin direction] eq "output"} {
            incr unannotated_nets
        }
        continue
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        puts "power: FAIL $name in the activity report is neither pin nor port"
        exit 1
    }
    if {[get_property $port direction] eq "output"} {
        incr unset_outputs
    } elseif {$name in $clock_ports} {
        incr unset_clocks
    } else {
        incr unannotated_nets
    }
}
set pins [expr {$annotated + $unannotated}]
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power: activity set on %d of %d pins and ports (%.2f%%)" $annotated $pins $share]
puts [format "power: unset are %d output ports, %d clock ports and %d more, and %d nets have an unset driver" \
    $unset_outputs $unset_clocks [expr {$unannotated - $unset_outputs - $unset_clocks}] $unannotated_nets]
if {$share < $min_annotated} {
    puts [format "power: FAIL %.2f%% of the pins annotated (at least %.0f%%)" $share $min_annotated]
    exit 1
}

# Fail on a loaded driver without parasitics
# Drivers with no load (unused SRAM outputs) have no wire, so the SPEF
# rightly leaves them out.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set dangling 0
set missing {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$net ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects $net]]} {
        incr dangling
    } else {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "power: FAIL [llength $missing] loaded drivers have no parasitics, such as [lindex $missing 0]"
    exit 1
}
puts "power: every loaded driver has parasitics, $dangling drivers without a load have none"

# Report the power by group in mW
sta::with_output_to_variable text {report_power -digits 6}
puts $text
set groups {Sequential sequential Combinational combinational Clock clock Macro sram Pad pad Total total}
set figures [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]
            && [dict exists $groups $group]} {
        set name [dict get $groups $group]
        foreach part {internal switching leakage total} {
            dict set figures ${name}_$part [expr {1e3 * [set $part]}]
        }
    }
}
foreach name [dict values $groups] {
    if {![dict exists $figures ${name}_total]} {
        puts "power: FAIL no $name line in the power report"
        exit 1
    }
}
foreach part {internal switching leakage total} {
    dict set figures cells_$part [expr {[dict get $figures sequential_$part] + [dict get $figures combinational_$part] \
        + [dict get $figures clock_$part] + [dict get $figures pad_$part]}]
}

# Find the clock network's cells, those that drive a clock net
# These are the tree's buffers, the clock gates and any buffer at a clock
# port, the cells that the report's clock network line counts.
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Sum the standard cells by threshold voltage, and the clock network's apart
set scene [lindex [sta::scenes] 0]
set by_flavor {L {0 0.0} R {0 0.0} SL {0 0.0}}
set clock_by_flavor {L {0 0.0} R {0 0.0} SL {0 0.0}}
set sram_instances {}
set other_leakage 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set leakage [expr {1e3 * [lindex [sta::instance_power $cell $scene] 2]}]
    if {[string match fakeram7_* $master]} {
        dict incr sram_instances $master
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        set other_leakage [expr {$other_leakage + $leakage}]
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
        puts "power: FAIL $master has no threshold voltage in its name"
        exit 1
    }
    lassign [dict get $by_flavor $flavor] count sum
    dict set by_flavor $flavor [list [incr count] [expr {$sum + $leakage}]]
    if {[dict exists $clock_cells [get_full_name $cell]]} {
        lassign [dict get $clock_by_flavor $flavor] count sum
        dict set clock_by_flavor $flavor [list [incr count] [expr {$sum + $leakage}]]
    }
}
foreach {flavor name} {L LVT R RVT SL SLVT} {
    lassign [dict get $by_flavor $flavor] count sum
    dict set figures count_$name $count
    dict set figures leakage_$name $sum
    puts [format "power: %-4s %6d cells, leakage %.4f mW" $name $count $sum]
    lassign [dict get $clock_by_flavor $flavor] count sum
    dict set figures count_clock_$name $count
    dict set figures leakage_clock_$name $sum
    puts [format "power: %-4s %6d cells in the clock network, leakage %.4f mW" $name $count $sum]
}

# Fail where the clock network's cells do not add up to the report's line
set clock_sum [expr {[dict get $figures leakage_clock_LVT] + [dict get $figures leakage_clock_RVT] \
    + [dict get $figures leakage_clock_SLVT]}]
if {abs($clock_sum - [dict get $figures clock_leakage]) > 1e-4 + 1e-3 * [dict get $figures clock_leakage]} {
    puts [format "power: FAIL the clock network's cells leak %.4f mW, the report's clock network %.4f mW" \
        $clock_sum [dict get $figures clock_leakage]]
    exit 1
}
set flavor_leakage [expr {[dict get $figures leakage_LVT] + [dict get $figures leakage_RVT] + [dict get $figures leakage_SLVT]}]
puts [format "power: fill and taps leak %.4f mW, the flavours %.4f mW of the standard cells' %.4f mW" \
    $other_leakage $flavor_leakage [dict get $figures cells_leakage]]
if {![dict size $sram_instances]} {
    puts "power: FAIL no SRAM instance found"
    exit 1
}

# Add the specification's power for each SRAM instance
set channel [open $limits_file]
set allowances {}
set section ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
        continue
    }
    if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([\d.eE+-]+)} $line -> master value]} {
        dict set allowances $master $value
    }
}
close $channel
set allowance 0.0
dict for {master count} $sram_instances {
    set each [expr {[dict exists $allowances $master] ? [dict get $allowances $master] : 0.0}]
    set allowance [expr {$allowance + $count * $each}]
    puts [format "power: %d x %s, allowance %.2f mW each" $count $master $each]
}
dict set figures sram_allowance $allowance
dict set figures total_with_allowance [expr {[dict get $figures total_total] + $allowance}]

# Write this corner's figures
set conditions [dict get {ss 0.63V/100C tt 0.70V/25C ff 0.77V/0C} $corner]
dict set figures pins_annotated $annotated
dict set figures pins_unannotated $unannotated
dict set figures nets_unannotated $unannotated_nets
set output [open $figures_dir/$corner.txt.new w]
puts $output "design [[ord::get_db_block] getName]"
puts $output "conditions $conditions"
dict for {key value} $figures {
    puts $output "$key $value"
}
close $output
file rename -force $figures_dir/$corner.txt.new $figures_dir/$corner.txt
puts [format "power: %s total %.3f mW (standard cells %.3f, SRAM %.3f), with the SRAM allowance %.3f mW, leakage %.4f mW" \
    $corner [dict get $figures total_total] [dict get $figures cells_total] [dict get $figures sram_total] \
    [dict get $figures total_with_allowance] [dict get $figures total_leakage]]
