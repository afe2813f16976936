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

# Count standard cells by threshold voltage
# Fill and taps are left out, since they carry no logic.
set counts {L 0 R 0 SL 0}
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
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "slvt: no standard cells found"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt: %d cells, LVT %d, RVT %d, SLVT %d" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$share > $limit} {
    puts [format "FAIL SLVT share %.1f%% (limit %.0f%%)" $share $limit]
    exit 1
}
puts [format "PASS SLVT share %.1f%% (limit %.0f%%)" $share $limit]
