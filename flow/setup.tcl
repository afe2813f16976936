# Libraries and views for every stage

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

define_corners {*}$CORNERS
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $env(SS_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $env(FF_LIBS) {
    read_liberty -corner ff $lib
}

# The SRAM views are typical only and serve both corners
foreach lib $env(MACRO_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

# Bar the cells that synthesis bars, and the DC clock gates
# A DC gate's enable setup is about 75 ps at SS in LVT, against 41 to 46 ps
# for ICGx1 to ICGx5. Repair upsized gates to DC cells for their load, and
# the enables from the ports then missed their gating checks.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4* ICG*DC_ASAP7*}

set build $env(BUILD)
set func_sdc constraints/zblend_func.sdc

# Write the database and a DEF for tools that cannot read it
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "saved $build/$name.odb and .def"
}
