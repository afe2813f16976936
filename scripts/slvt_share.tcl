# SLVT share of the cells

if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

set limit [expr {[info exists env(MAX_SLVT_PCT)] ? $env(MAX_SLVT_PCT) : 32.0}]
if {![file exists $env(CHECK_DEF)]} {
    puts "slvt: $env(CHECK_DEF) is missing"
    exit 1
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(CHECK_DEF)
puts "slvt: $env(CHECK_DEF)"

# Name a cell's unit from its name, or else from its nets
# Buffers that the layout inserts have flat names, so they take the unit of
# the net that they drive, or failing that of a net that they read. Cells
# with no unit on any net (port buffers, clock tree, ties, decaps) count as
# top.
proc unit_of {inst} {
    set name [$inst getName]
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[string match spare_* $name]} {
        return spares
    }
    set read {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^(u_[A-Za-z0-9_]+)\.} [$net getName] -> unit]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            return $unit
        }
        if {$read eq ""} {
            set read $unit
        }
    }
    return [expr {$read eq "" ? "top" : $read}]
}

# Count standard cells by threshold voltage, in all and by unit
# Fill and taps are left out, since they carry no logic.
set counts {L 0 R 0 SL 0}
set by_unit {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        puts "slvt: [$master getName] has no threshold voltage in its name"
        exit 1
    }
    dict incr counts $flavor
    dict incr by_unit "[unit_of $inst] $flavor"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "slvt: no standard cells found"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt: %d cells, LVT %d, RVT %d, SLVT %d" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
foreach unit [lsort -unique [lmap key [dict keys $by_unit] {lindex $key 0}]] {
    set row {}
    foreach flavor {L R SL} {
        lappend row [expr {[dict exists $by_unit "$unit $flavor"] ? [dict get $by_unit "$unit $flavor"] : 0}]
    }
    puts [format "slvt: %-16s LVT %6d, RVT %6d, SLVT %5d" $unit {*}$row]
}
if {$share > $limit} {
    puts [format "FAIL SLVT share %.1f%% (limit %.0f%%)" $share $limit]
    exit 1
}
puts [format "PASS SLVT share %.1f%% (limit %.0f%%)" $share $limit]
