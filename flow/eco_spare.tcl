# zblend spare-cell patch on the routed design

source flow/setup.tcl
source flow/reports.tcl

# Take the patch and the start from the environment
if {![info exists env(ECO_PATCH)] || $env(ECO_PATCH) eq ""} {
    error "eco_spare: give the patch file in ECO_PATCH"
}
set patch_file $env(ECO_PATCH)
set start_db $build/vt.odb
if {[info exists env(ECO_SPARE_FROM)] && $env(ECO_SPARE_FROM) ne ""} {
    set start_db $env(ECO_SPARE_FROM)
}
set start_spef [file rootname $start_db].spef

# Read the routed start
read_db $start_db
read_mode func
source $env(SET_RC_TCL)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_routing_layers -clock M4-$MAX_ROUTING_LAYER
puts "eco_spare: patch $patch_file on $start_db"

# Note every cell's master, place and orientation
proc placement_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Fail on any cell that was added, removed, resized, moved or turned
proc check_placement_kept {before step} {
    set after [placement_snapshot]
    set changed {}
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend changed "$name removed"
        } elseif {[dict get $after $name] ne $place} {
            lappend changed "$name $place -> [dict get $after $name]"
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            lappend changed "$name added"
        }
    }
    if {[llength $changed]} {
        error "eco_spare: [llength $changed] cells changed $step, [dict size $before] before and [dict size $after] after: [lrange $changed 0 9]"
    }
    puts "eco_spare: [dict size $after] cells kept in place $step"
}

set start_cells [placement_snapshot]

# Patch commands
# A patch runs twice. The first pass only collects the pins and nets that
# it names, so that their timing can be read before anything changes. The
# second pass checks each edit against the spare rules and makes it, so a
# patch holds nothing but these commands.
proc is_spare {name} {
    expr {[regexp {^spare_\d+_} $name] && ![regexp {^spare_\d+_tie\d+$} $name]}
}

proc is_tie_net {name} {
    regexp {^spare_\d+_tie_net\d+$} $name
}

proc patch_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_spare: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_spare: $inst_name has no pin $pin"
    }
    return $iterm
}

proc patch_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_spare: no net $name"
    }
    return $net
}

# Join or part a pin and a net with dont_touch lifted for the edit
# The spares, their ties and tie nets are dont_touch, which bars every
# connection change, so the marks are taken off and put back around it.
proc patch_rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marked {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$net eq ""} {
        $iterm disconnect
    } else {
        $iterm connect $net
    }
    foreach object $marked {
        $object setDoNotTouch 1
    }
}

set patch_pass collect
set watched_pins {}
set watched_nets {}
set new_nets {}
set touched_nets {}
set freed_loads {}

proc patch_net {name} {
    global patch_pass new_nets touched_nets
    if {$patch_pass eq "collect"} {
        lappend new_nets $name
        return
    }
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco_spare: net $name already exists"
    }
    odb::dbNet_create [ord::get_db_block] $name
    dict set touched_nets $name 1
    puts "eco_spare: new net $name"
}

proc patch_disconnect {inst_name pin} {
    global patch_pass watched_pins touched_nets freed_loads
    set iterm [patch_iterm $inst_name $pin]
    if {$patch_pass eq "collect"} {
        if {![is_spare $inst_name]} {
            lappend watched_pins $inst_name/$pin
        }
        return
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco_spare: $inst_name/$pin is not connected"
    }
    if {![$iterm isInputSignal]} {
        error "eco_spare: $inst_name/$pin is no signal input, and only inputs can be taken off a net"
    }
    if {[is_spare $inst_name]} {
        if {![is_tie_net [$net getName]]} {
            error "eco_spare: spare input $inst_name/$pin is on [$net getName], not on its tie net"
        }
    } elseif {[regexp {^spare_} $inst_name]} {
        error "eco_spare: $inst_name is a spare tie cell, which a patch leaves alone"
    } elseif {[is_tie_net [$net getName]]} {
        error "eco_spare: $inst_name/$pin is on tie net [$net getName]"
    } else {
        dict set freed_loads $inst_name/$pin 1
    }
    patch_rewire $iterm ""
    dict set touched_nets [$net getName] 1
    puts "eco_spare: $inst_name/$pin off [$net getName]"
}

proc patch_connect {inst_name pin net_name} {
    global patch_pass watched_nets new_nets touched_nets freed_loads
    set iterm [patch_iterm $inst_name $pin]
    if {$patch_pass eq "collect"} {
        if {$net_name ni $new_nets} {
            patch_find_net $net_name
            if {![is_tie_net $net_name]} {
                lappend watched_nets $net_name
            }
        }
        return
    }
    set net [patch_find_net $net_name]
    if {[$iterm getNet] ne "NULL"} {
        error "eco_spare: $inst_name/$pin is still on [[$iterm getNet] getName]"
    }
    if {[$net getSigType] ne "SIGNAL" || [is_tie_net $net_name]} {
        error "eco_spare: $net_name is a supply, clock or tie net"
    }
    if {[is_spare $inst_name]} {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            error "eco_spare: $inst_name/$pin is no signal pin"
        }
    } elseif {[dict exists $freed_loads $inst_name/$pin]} {
        dict unset freed_loads $inst_name/$pin
    } else {
        error "eco_spare: $inst_name is no spare, and $pin is no load that this patch took off its net"
    }
    patch_rewire $iterm $net
    dict set touched_nets $net_name 1
    puts "eco_spare: $inst_name/$pin on $net_name"
}

# Check that every touched net has one driver and a load
proc patch_finish {} {
    global freed_loads touched_nets
    if {[dict size $freed_loads]} {
        error "eco_spare: loads left without a net: [dict keys $freed_loads]"
    }
    foreach name [dict keys $touched_nets] {
        set net [patch_find_net $name]
        set drivers [llength [$net getBTerms]]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$drivers != 1 || $loads == 0} {
            error "eco_spare: net $name has $drivers drivers and $loads loads"
        }
    }
}

# Write the setup and hold paths through the pins of the patch
proc report_patch_paths {pins tag} {
    global build
    set channel [open $build/eco_spare_paths_$tag.rpt w]
    foreach pin $pins {
        set setup [get_property [get_pins $pin] slack_max]
        set hold [get_property [get_pins $pin] slack_min]
        puts [format "eco_spare: %s %s setup %.1f ps hold %.1f ps" $tag $pin $setup $hold]
        puts $channel [format "pin %s setup_ps %.1f hold_ps %.1f" $pin $setup $hold]
        sta::with_output_to_variable text {report_checks -through [get_pins $pin] -corner ss -path_delay max -digits 1}
        puts $channel $text
        sta::with_output_to_variable text {report_checks -through [get_pins $pin] -corner ff -path_delay min -digits 1}
        puts $channel $text
    }
    close $channel
}

# Collect the patch's pins and nets
source $patch_file
set report_pins [lsort -unique $watched_pins]
foreach name [lsort -unique $watched_nets] {
    foreach iterm [[patch_find_net $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend report_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
}
set report_pins [lsort -unique $report_pins]

# Time the patch's paths on the start's extraction
if {[file exists $start_spef]} {
    read_mode func $start_spef
    report_patch_paths $report_pins before
} else {
    puts "eco_spare: no $start_spef, paths before the patch not timed"
}

# Make the edits inside an incremental route
global_route -start_incremental
set patch_pass apply
source $patch_file
patch_finish
check_placement_kept $start_cells "by the patch"

# Take the wires off every touched net
foreach name [lsort [dict keys $touched_nets]] {
    set wire [[patch_find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_spare: [dict size $touched_nets] nets to route: [lsort [dict keys $touched_nets]]"
global_route -end_incremental

# Route the touched nets
set drc_report $build/eco_spare_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
check_placement_kept $start_cells "after routing"

set drc_count 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type*" [string trim $line]]} {
            incr drc_count
        }
    }
    close $channel
}
puts "eco_spare: $drc_count router violations"
save_stage eco_spare

# Extract and time the patched design
set rules [file join [file dirname $env(SET_RC_TCL)] rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef $build/eco_spare.spef
report_stage eco_spare $build/eco_spare.spef
read_mode func $build/eco_spare.spef
report_patch_paths $report_pins after
set metrics [open $build/eco_spare_metrics.txt a]
puts $metrics "drc $drc_count"
puts $metrics "nets_routed [dict size $touched_nets]"
close $metrics
