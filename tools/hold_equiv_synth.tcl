# Netlist of one RTL for the release-to-release equivalence

# Read the output folder and the RTL files from the command line, and the
# kit's files from the environment
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count $env(HOLD_EQUIV_THREADS)

foreach lib $env(SS_LIBS) {
    read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}

# Keep registers by name and polarity, and infer no clock gates, so that
# every gate is one of the RTL's and the registers pair with the reference
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Build for area alone, since only the function is compared
read_rtl -top zblend -parameter COEF_PHASES=$env(COEF_PHASES) $rtl_files
synthesize -effort low -stages $out_dir/stages
write_netlist -flat -paths $out_dir/net.v
