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
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FUNC_SDC)

.PHONY: synth floorplan place check_floorplan check_placed equiv pair_synth scan_shift scan_capture scan_capture_faults reset_xcheck gate_open picture ci FORCE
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
	$(call stamp,$(BUILD)/floorplan.def $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl,$(PNR_VERSION))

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

# Fail on open timing, empty constraint queries, illegal macros and open
# supply pins in the placed design
check_placed: $(BUILD)/place.odb
	CHECK_DEF=$(BUILD)/place.def CHECK_MODES="func $(FUNC_SDC) shift $(SHIFT_SDC)" $(PNR) scripts/check_placed.tcl

# Count a stage's endpoints below 0 and 30 ps by unit and path group, and
# write its ten worst paths (STAGE=place, cts, groute, route, eco or vt)
STAGE ?= place
.PHONY: stage_paths
stage_paths:
	STAGE_DEF=$(BUILD)/$(STAGE).def STAGE_OUT=$(BUILD)/$(STAGE)_paths \
		$(if $(filter-out place,$(STAGE)),STAGE_CTS=1) \
		$(if $(wildcard $(BUILD)/$(STAGE).spef),STAGE_SPEF=$(BUILD)/$(STAGE).spef) \
		$(PNR) scripts/stage_paths.tcl

# Time the paths from the stream ports at SS, on the synthesized netlist
# (PORT_STAGE=synth) or with the wires of a stage's DEF (place, cts)
PORT_STAGE ?= synth
.PHONY: port_paths
port_paths:
	$(if $(filter synth,$(PORT_STAGE)),PORT_NETLIST=$(BUILD)/synth.v,PORT_DEF=$(BUILD)/$(PORT_STAGE).def) \
		$(if $(filter-out synth place,$(PORT_STAGE)),PORT_CTS=1) \
		PORT_OUT=$(BUILD)/$(PORT_STAGE)_ports $(PNR) scripts/port_paths.tcl

# Write the placed netlist
$(BUILD)/place.v: $(BUILD)/place.odb
	NETLIST_DEF=$(BUILD)/place.def NETLIST_V=$@ $(VIEWER) scripts/def_to_verilog.tcl
	@test -s $@

# Prove the placed netlist equal to the RTL
# The RTL ties the scan outputs that the layout stitches, so they are left
# out of both sides, and the test pins are held at their functional values.
equiv: $(BUILD)/place.v
	EQUIV_CLOCKS="clk pclk" EQUIV_CONSTANTS="s_scan_en=0 s_test_mode=0" \
	EQUIV_REMOVED_OUTPUTS=n_scan_out EQUIV_PARAMETERS=COEF_PHASES=$(COEF_PHASES) \
	$(EQUIV) $(BUILD)/equiv $(BUILD)/place.v $(BUILD)/synth_stages $(DESIGN) $(RTL)

# Synthesize the pair around two black boxes of the block
PAIR := $(DESIGN)_pair
PAIR_BUILD := build/$(PAIR)
PAIR_SDC := constraints/$(PAIR)_func.sdc
pair_synth: $(PAIR_BUILD)/synth.v

$(PAIR_BUILD)/synth.v: $(RTL) rtl/$(PAIR).sv $(PAIR_SDC) tools/synth_pair.tcl
	@mkdir -p $(@D)
	$(SYNTH_PAIR) $(PAIR_BUILD) $(PAIR_SDC) $(RTL) rtl/$(PAIR).sv 2>&1 | tee $(PAIR_BUILD)/synth.log
	@test -s $@

# Simulate scan shift through every chain, capture through the clock gates,
# and the outputs after reset
scan_shift: $(BUILD)/place.odb
	bash scripts/scan_shift.sh

scan_capture: $(BUILD)/place.odb
	bash scripts/scan_capture.sh

# Stuck-at 0 and 1 on every gate enable and at the macro bypass, outside CI
scan_capture_faults: $(BUILD)/place.odb
	bash scripts/scan_capture_faults.sh

reset_xcheck: $(BUILD)/place.odb
	bash scripts/reset_xcheck.sh

# Testbench frames at full size: three in CI, a whole frame, the largest
# frame, and a tile row on the routed netlist
.PHONY: bench_rtl frames frame_full frame_max gate_row
bench_rtl:
	bash scripts/bench_frames.sh build

frames frame_full frame_max: bench_rtl
	bash scripts/bench_frames.sh $@

gate_row:
	bash scripts/bench_frames.sh $@

# Timing figures of the documents, measured on the RTL at 800 and 909 ps
.PHONY: doc_timing
doc_timing:
	bash scripts/doc_timing.sh

# Hold every clock gate to its open condition on the block bench, and catch
# three planted faults: valid[6] of the reference path held at 1, the tap
# line's test pin tied, and the coefficient write decode held at 1
gate_open:
	bash scripts/gate_open.sh

# Continuous integration
# The steps run in this order, and the first failure ends the run.
CI_OUT := build/ci
CI_STEP = CI_LAST_STEP=reset_xcheck bash scripts/ci_step.sh $(CI_OUT)/steps.txt
SUBMAKE = $(MAKE) --no-print-directory
SIGNOFF_JOBS ?= 8

# Coverage and mutants run at both levels from RTL freeze on
BLOCK_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	@rm -f $(CI_OUT)/steps.txt
	@$(CI_STEP) block_function signoff run signoff/$(DESIGN).toml --only $(BLOCK_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/block_function
	@$(CI_STEP) frames $(SUBMAKE) frames
	@$(CI_STEP) pair_function signoff run signoff/$(PAIR).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/pair_function
	@$(CI_STEP) place $(SUBMAKE) place
	@$(CI_STEP) check_placed $(SUBMAKE) check_placed
	@$(CI_STEP) check_floorplan $(SUBMAKE) check_floorplan
	@$(CI_STEP) equiv $(SUBMAKE) equiv
	@$(CI_STEP) block_early signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/block_early
	@$(CI_STEP) pair_synth $(SUBMAKE) pair_synth
	@$(CI_STEP) pair_early signoff run signoff/$(PAIR).toml --early $(PAIR_BUILD)/synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/pair_early
	@$(CI_STEP) scan_shift $(SUBMAKE) scan_shift
	@$(CI_STEP) scan_capture $(SUBMAKE) scan_capture
	@$(CI_STEP) reset_xcheck $(SUBMAKE) reset_xcheck

-include flow/backend.mk
-include flow/pair.mk
-include flow/hold_dead.mk
-include flow/bypass_equiv.mk
-include flow/rtl_equiv.mk
-include flow/lef_compare.mk
-include flow/mutant_tests.mk
-include flow/bench_cases.mk
-include flow/bench_grade.mk

# Sign-off of both levels from a clean checkout
# The block is built to GDS and judged, measured by the project's own
# scripts, drilled with spare cells on a copy, and its hand-off folder is
# integrated twice in the pair. The first failure ends the run.
# SIGNOFF_FLAGS=--record records the runs.
SIGNOFF_OUT := build/signoff
SIGNOFF_BLOCK ?= $(SIGNOFF_OUT)/$(DESIGN)
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(SUBMAKE) final
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN)
	$(SUBMAKE) clock_report liberty_agree slvt_share utilization gate_activity power_corners worst_paths route_picture
	$(SUBMAKE) bound_paths bound_paths_unbounded reset_arcs reset_arcs_missing
	$(SUBMAKE) scan_shift scan_capture scan_capture_faults reset_xcheck gate_row gate_open hold_dead bypass_equiv rtl_equiv mutant_tests bench_cases
	$(SUBMAKE) -j 3 eco_drill frame_full frame_max
	$(SUBMAKE) pair_synth pair_final flat_timing seam_drc
	signoff run signoff/$(PAIR).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(PAIR)
	$(SUBMAKE) ir_sum pair_picture

# Share of edges that each clock gate passes on the sign-off workload
.PHONY: gate_activity
gate_activity:
	python3 scripts/gate_activity.py $(BUILD)/views/$(DESIGN).v $(SIGNOFF_BLOCK)/activity/activity.tcl

# Static drop of both levels added per rail, against 3% of the supply
.PHONY: ir_sum
ir_sum:
	python3 scripts/ir_sum.py $(SIGNOFF_BLOCK)/report.json $(SIGNOFF_OUT)/$(PAIR)/report.json
