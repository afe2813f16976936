# zblend threshold-voltage recovery on the routed design

source flow/setup.tcl
source flow/reports.tcl

read_db $build/eco.odb
source $env(SET_RC_TCL)
read_mode func $build/eco.spef

# Swap cells to a higher threshold voltage where slack allows
source flow/vt_swap.tcl

# Fill again beside the swapped cells
# The placer gives each filler the flavour of the cells beside it, and the
# swap changed those.
remove_fillers
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
save_stage vt

# Extract and time the swapped design
set rules [file join [file dirname $env(SET_RC_TCL)] rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef $build/vt.spef
report_stage vt $build/vt.spef
