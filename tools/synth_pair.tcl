# zblend_pair synthesis

# Read the output folder, the constraints and the RTL files from the command
# line, and the kit's files from the environment
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# Read the SS libraries, macros last since the first file sets the units
foreach lib [concat $env(SS_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(SC_LEFS) {
    read_lef $lef
}
flow_source $env(SET_RC_TCL)

# Bar the cells that the block bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* FAx1*}

# Keep both blocks as instances of the hardened macro
# The pair is signed off against the block's own views, so its body is
# neither built nor timed here.
read_rtl -top zblend_pair -blackbox zblend $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Build and write the netlist
synthesize -effort high
report_results > $out_dir/synth_results.rpt
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/synth_usage.rpt
