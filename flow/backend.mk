# zblend back end: clock trees, routing, ECO and hand-off views

DESIGN ?= zblend
BUILD ?= build/$(DESIGN)
export BUILD

# The back-end scripts set this thread count themselves
BACKEND_THREADS ?= 6
export THREADS := $(BACKEND_THREADS)

# Typical libraries for the TT model and checks
TT_LIBS ?= $(call cell_libs,TT)
export TT_LIBS

VIEWS := $(BUILD)/views
HANDOFF := $(BUILD)/handoff
CORNER_NAMES := ss tt ff
BACKEND_COMMON := flow/settings.tcl flow/setup.tcl flow/reports.tcl \
	constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

.PHONY: cts route eco final clock_report liberty_agree slvt_share utilization FORCE
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(HANDOFF)/$(DESIGN).gds

# Rerun a stage only when the content of its inputs changes
define backend_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Clock trees and their timing repair
$(BUILD)/cts.stamp: FORCE | $(BUILD)/place.odb
	$(call backend_stamp,$(BUILD)/place.def $(BACKEND_COMMON) flow/cts.tcl,$(PNR_VERSION))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(PNR) $(PNR_LOG) $(BUILD)/cts.log flow/cts.tcl
	@test -s $@

# Global and detailed routing, fill and extraction
$(BUILD)/route.stamp: FORCE | $(BUILD)/cts.odb
	$(call backend_stamp,$(BUILD)/cts.def $(BACKEND_COMMON) flow/route.tcl,$(PNR_VERSION))

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(PNR) $(PNR_LOG) $(BUILD)/route.log flow/route.tcl
	@test -s $@ && test -s $(BUILD)/route.spef

# Timing ECO on the routed design
$(BUILD)/eco.stamp: FORCE | $(BUILD)/route.odb
	$(call backend_stamp,$(BUILD)/route.def $(BUILD)/route.spef $(BACKEND_COMMON) flow/eco.tcl,$(PNR_VERSION))

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(PNR) $(PNR_LOG) $(BUILD)/eco.log flow/eco.tcl
	@test -s $@

# Views: GDS, netlist, SPEF, abstract, then the timing models of each corner,
# one session a corner and mode, merged into one view a corner
$(BUILD)/final.stamp: FORCE | $(BUILD)/eco.odb
	$(call backend_stamp,$(BUILD)/eco.def $(BACKEND_COMMON) flow/final.tcl flow/gds_merge.py flow/timing_model.tcl flow/merge_models.py,$(PNR_VERSION))

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.stamp
	$(PNR) $(PNR_LOG) $(BUILD)/final.log flow/final.tcl
	for corner in $(CORNER_NAMES); do \
		for set in func shift free; do \
			CORNER=$$corner MODEL_SET=$$set $(PNR) $(PNR_LOG) $(BUILD)/model_$${corner}_$$set.log flow/timing_model.tcl || exit 1; \
		done; \
		python3 flow/merge_models.py $(foreach set,func shift free,$(VIEWS)/models/$(DESIGN)_$${corner}_$(set).lib) \
			$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_$$corner.lib || exit 1; \
	done
	@test -s $@

# Hand-off: layout, abstract, models, netlist, parasitics, constraints and pin order
$(HANDOFF)/$(DESIGN).gds: $(VIEWS)/$(DESIGN).gds
	@mkdir -p $(HANDOFF)
	cp $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(HANDOFF)/
	cp $(foreach corner,$(CORNER_NAMES),$(VIEWS)/$(DESIGN)_$(corner).lib) $(HANDOFF)/
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc flow/$(DESIGN).pins $(HANDOFF)/
	@echo "hand-off in $(HANDOFF)"

# Insertion delay and skew at every corner in both modes, from the final layout
clock_report: $(VIEWS)/$(DESIGN).gds
	@status=0; for mode in func shift; do for corner in $(CORNER_NAMES); do \
		CORNER=$$corner CLOCK_MODE=$$mode CLOCK_DEF=$(VIEWS)/$(DESIGN).def CLOCK_SPEF=$(VIEWS)/$(DESIGN).spef \
			$(PNR) scripts/clock_report.tcl || status=1; \
	done; done; exit $$status

# Each model against the block's own timing at its corner, in both modes
liberty_agree: $(VIEWS)/$(DESIGN).gds
	@status=0; for corner in $(CORNER_NAMES); do for mode in func shift; do \
		CORNER=$$corner AGREE_MODE=$$mode VIEWS=$(VIEWS) AGREE_SIDE=block $(PNR) scripts/liberty_agree.tcl || exit 1; \
		CORNER=$$corner AGREE_MODE=$$mode VIEWS=$(VIEWS) AGREE_SIDE=model $(PNR) scripts/liberty_agree.tcl || status=1; \
	done; done; exit $$status

slvt_share: $(VIEWS)/$(DESIGN).gds
	CHECK_DEF=$(VIEWS)/$(DESIGN).def $(PNR) scripts/slvt_share.tcl

utilization: $(VIEWS)/$(DESIGN).gds
	FLOORPLAN_DEF=$(BUILD)/floorplan.def CHECK_DEF=$(VIEWS)/$(DESIGN).def $(PNR) scripts/utilization.tcl

# Draw the final layout, and a copy at half size for runs/
.PHONY: route_picture
route_picture: $(VIEWS)/$(DESIGN).gds
	PICTURE_DEF=$(VIEWS)/$(DESIGN).def PICTURE_PNG=$(CURDIR)/$(BUILD)/route.png PICTURE_WIDTH=1600 $(VIEWER) scripts/layout_picture.tcl
	python3 scripts/halve_png.py $(BUILD)/route.png runs/$(DESIGN)_route.png
