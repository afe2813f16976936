# Libraries and views for every stage of the pair

source [file join [file dirname [info script]] settings.tcl]
if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
} else {
    set_thread_count 6
}

set build $env(PAIR_LAYOUT)
set views $env(BLOCK_VIEWS)

define_corners {*}$CORNERS
read_lef $env(TECH_LEF)
foreach lef $env(SC_LEFS) {
    read_lef $lef
}
read_lef $views/zblend.lef
foreach lib $env(SS_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $env(FF_LIBS) {
    read_liberty -corner ff $lib
}
read_liberty -corner ss $views/zblend_ss.lib
read_liberty -corner ff $views/zblend_ff.lib

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4*}

# Save a stage as a database and as a DEF, which OpenROAD and sign-off read
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "saved $build/$name.odb and .def"
}
