# zblend_pair views

source flow/pair/setup.tcl

read_db $build/route.odb
set out $build/final
file mkdir $out

# Write the layout and the netlist
# Fill and taps carry no signal, so the netlist leaves them out.
write_def $out/zblend_pair.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/zblend_pair.v

# Extract the ring's wires once for every corner
set rules [file join [file dirname $env(SET_RC_TCL)] rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef $out/zblend_pair.spef

# Merge the blocks' layout into the pair's GDS
# KLayout finds a relative path from the DEF's folder, so the block's views
# are given by their full paths.
set platform [file dirname $env(SET_RC_TCL)]
set block_lef [file normalize $views/zblend.lef]
set gds_files [concat [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] [file normalize $views/zblend.gds]]
exec klayout -zz -rd def_file=$out/zblend_pair.def -rd gds_file=$out/zblend_pair.gds \
    -rd lyt_file=$platform/KLayout/asap7.lyt \
    -rd lef_files=[join [concat $env(TECH_LEF) $env(SC_LEFS) $block_lef]] \
    -rd gds_files=[join $gds_files] \
    -r flow/gds_merge.py >@ stdout 2>@ stderr

# Fold the blocks' copies of the cells back into one
# The reader renames the cells that the blocks' GDS brings a second time
# (BUFx4_ASAP7_75t_R$1). Each copy is checked against its original and then
# replaced, so every cell keeps its library name.
exec python3 flow/pair/gds_dedupe.py $out/zblend_pair.gds >@ stdout 2>@ stderr
puts "final: views in $out"
