# Synthesis and layout tools

# Synthesis: gatesyn with the project's scripts
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH = gatesyn tools/synth.tcl
SYNTH_PAIR = gatesyn tools/synth_pair.tcl

# Layout: laypnr runs the OpenROAD scripts in flow/
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_THREADS ?= 8
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_LOG = -log

# Pictures and DEF reads: OpenROAD itself, since laypnr draws none
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 8

include tools/sim.mk
include tools/equiv.mk

# Equivalence of the release 1.3 and 1.4 RTL, the gates as enables
HOLD_EQUIV = tools/hold_equiv.sh

# Equivalence of the release 1.4 RTL and the macro bypass in func
BYPASS_EQUIV = tools/bypass_equiv.sh

# Equivalence of the release 1.5 RTL and the RTL in rtl/ in func
RTL_EQUIV = tools/rtl_equiv.sh
