# zblend block build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := zblend
BUILD := build/$(DESIGN)
COEF_PHASES ?= 32

# ASAP7 kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
cell_libs = $(foreach vt,$(VTS),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))

export SS_LIBS := $(call cell_libs,SS)
export FF_LIBS := $(call cell_libs,FF)
export MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x28.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export COEF_PHASES
export BUILD

RTL := $(filter-out rtl/$(DESIGN)_pair.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/$(DESIGN)_func.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FUNC_SDC)

.PHONY: synth floorplan place check_floorplan picture FORCE
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

# Each stage reruns only when the content of its inputs changes. Its stamp
# holds their hashes and is rewritten only when these differ, and the stage
# before is an order-only prerequisite, so a rebuild that gives the same file
# stops there.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl,COEF_PHASES=$(COEF_PHASES) $(SYNTH_VERSION))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTH) $(BUILD) $(FUNC_SDC) $(RTL) 2>&1 | tee $(BUILD)/synth.log
	@test -s $@

$(BUILD)/floorplan.stamp: FORCE | $(BUILD)/synth.v
	$(call stamp,$(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/$(DESIGN).pins flow/pdn.tcl flow/scan.tcl,$(PNR_VERSION))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR) $(PNR_LOG) $(BUILD)/floorplan.log flow/floorplan.tcl
	@test -s $@

$(BUILD)/place.stamp: FORCE | $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.def $(FLOW_COMMON) flow/place.tcl flow/scan.tcl,$(PNR_VERSION))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(PNR) $(PNR_LOG) $(BUILD)/place.log flow/place.tcl
	@test -s $@

# Hold the placed design to the floorplan and scan targets
check_floorplan: $(BUILD)/place.odb
	CHECK_DEF=$(BUILD)/place.def FLOORPLAN_DEF=$(BUILD)/floorplan.def $(PNR) scripts/check_floorplan.tcl

# Draw the placed layout, and a copy at half size for runs/
picture: $(BUILD)/place.odb
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(CURDIR)/$(BUILD)/place.png PICTURE_WIDTH=1600 $(VIEWER) scripts/layout_picture.tcl
	python3 scripts/halve_png.py $(BUILD)/place.png runs/$(DESIGN)_place.png
