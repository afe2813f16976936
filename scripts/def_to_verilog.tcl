# Netlist from a layout DEF

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(NETLIST_DEF)

# Leave out taps, fillers and other cells without logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(NETLIST_V)
puts "netlist: $env(NETLIST_DEF) written as $env(NETLIST_V)"
