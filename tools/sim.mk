# Gate-level simulation: poppy through its wrapper
export SIM_NETLIST := $(CURDIR)/tools/sim_netlist.sh
