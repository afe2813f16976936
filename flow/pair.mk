# zblend_pair: ring layout, GDS merge and flat timing

include tools/pair.mk

# The pair's netlist comes from the pair synthesis (make pair_synth)
PAIR_BUILD ?= build/zblend_pair
PAIR_LAYOUT ?= build/pair
BLOCK_VIEWS ?= $(HANDOFF)
export PAIR_LAYOUT BLOCK_VIEWS
export PAIR_SYNTH_NETLIST := $(PAIR_BUILD)/synth.v

PAIR_FINAL := $(PAIR_LAYOUT)/final
PAIR_SDCS := constraints/zblend_pair_func.sdc constraints/zblend_pair_shift.sdc
PAIR_COMMON := flow/pair/settings.tcl flow/pair/setup.tcl \
	$(BLOCK_VIEWS)/zblend.lef $(BLOCK_VIEWS)/zblend_ss.lib $(BLOCK_VIEWS)/zblend_ff.lib
PAIR_ENV := THREADS=$(PAIR_THREADS)

.PHONY: pair_floorplan pair_place pair_route pair_final flat_timing seam_drc pair_picture FORCE
pair_floorplan: $(PAIR_LAYOUT)/floorplan.odb
pair_place: $(PAIR_LAYOUT)/place.odb
pair_route: $(PAIR_LAYOUT)/route.odb
pair_final: $(PAIR_FINAL)/zblend_pair.gds
flat_timing: $(PAIR_LAYOUT)/flat_timing.pass
seam_drc: $(PAIR_LAYOUT)/seam_drc.pass

# Rerun a stage only when the content of its inputs changes
define pair_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# The pair integrates the block's hand-off folder as it is, with no view
# edited or taken from elsewhere: every block view below comes from
# $(BLOCK_VIEWS), the folder that make handoff fills.
# Die, abutted blocks, pins, port buffers, taps and grid
$(PAIR_LAYOUT)/floorplan.stamp: FORCE | $(PAIR_SYNTH_NETLIST) $(BLOCK_VIEWS)/MANIFEST
	$(call pair_stamp,$(PAIR_SYNTH_NETLIST) $(PAIR_COMMON) flow/pair/floorplan.tcl flow/pair/pdn.tcl,$(PNR_VERSION))

$(PAIR_LAYOUT)/floorplan.odb: $(PAIR_LAYOUT)/floorplan.stamp
	$(PAIR_ENV) $(PAIR_PNR) $(PNR_LOG) $(PAIR_LAYOUT)/floorplan.log flow/pair/floorplan.tcl
	@test -s $@

# Ring cells beside their pins
$(PAIR_LAYOUT)/place.stamp: FORCE | $(PAIR_LAYOUT)/floorplan.odb
	$(call pair_stamp,$(PAIR_LAYOUT)/floorplan.def $(PAIR_COMMON) flow/pair/place.tcl,$(PNR_VERSION))

$(PAIR_LAYOUT)/place.odb: $(PAIR_LAYOUT)/place.stamp
	$(PAIR_ENV) $(PAIR_PNR) $(PNR_LOG) $(PAIR_LAYOUT)/place.log flow/pair/place.tcl
	@test -s $@

# Ring nets up to M6 and fill
$(PAIR_LAYOUT)/route.stamp: FORCE | $(PAIR_LAYOUT)/place.odb
	$(call pair_stamp,$(PAIR_LAYOUT)/place.def $(PAIR_COMMON) flow/pair/route.tcl,$(PNR_VERSION))

$(PAIR_LAYOUT)/route.odb: $(PAIR_LAYOUT)/route.stamp
	$(PAIR_ENV) $(PAIR_PNR) $(PNR_LOG) $(PAIR_LAYOUT)/route.log flow/pair/route.tcl
	@test -s $@

# DEF, netlist, SPEF and the GDS merged with the blocks' layout
$(PAIR_LAYOUT)/final.stamp: FORCE | $(PAIR_LAYOUT)/route.odb
	$(call pair_stamp,$(PAIR_LAYOUT)/route.def $(PAIR_COMMON) $(BLOCK_VIEWS)/zblend.gds flow/pair/final.tcl flow/gds_merge.py flow/pair/gds_dedupe.py,$(PNR_VERSION))

$(PAIR_FINAL)/zblend_pair.gds: $(PAIR_LAYOUT)/final.stamp
	$(PAIR_ENV) $(PAIR_PNR) $(PNR_LOG) $(PAIR_LAYOUT)/final.log flow/pair/final.tcl
	@test -s $@ && test -s $(PAIR_FINAL)/zblend_pair.spef

# Flat timing across the seam, each mode at SS and FF in a session of its own
# FLAT_CLK_PERIOD=ps on the command line times clk at another period.
FLAT_INPUTS := $(PAIR_FINAL)/zblend_pair.v $(PAIR_FINAL)/zblend_pair.spef \
	$(BLOCK_VIEWS)/zblend.v $(BLOCK_VIEWS)/zblend_ss.spef $(BLOCK_VIEWS)/zblend_ff.spef $(PAIR_SDCS) $(PAIR_SDCS:.sdc=_flat.sdc) scripts/flat_timing.tcl
$(PAIR_LAYOUT)/flat_timing.stamp: FORCE | $(PAIR_FINAL)/zblend_pair.gds
	$(call pair_stamp,$(FLAT_INPUTS),$(PNR_VERSION) $(FLAT_CLK_PERIOD))

$(PAIR_LAYOUT)/flat_timing.pass: $(PAIR_LAYOUT)/flat_timing.stamp
	@rm -f $@
	@status=0; for mode in func shift; do for corner in ss ff; do \
		$(PAIR_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(PAIR_LAYOUT)/flat/$${mode}_$$corner \
			FLAT_CLK_PERIOD=$(FLAT_CLK_PERIOD) \
			PAIR_NETLIST=$(PAIR_FINAL)/zblend_pair.v PAIR_SPEF=$(PAIR_FINAL)/zblend_pair.spef \
			BLOCK_NETLIST=$(BLOCK_VIEWS)/zblend.v BLOCK_SPEF=$(BLOCK_VIEWS)/zblend_$$corner.spef \
			$(PAIR_PNR) $(PNR_LOG) $(PAIR_LAYOUT)/flat_$${mode}_$$corner.log scripts/flat_timing.tcl || status=1; \
	done; done; \
	cat $(foreach run,func_ss func_ff shift_ss shift_ff,$(PAIR_LAYOUT)/flat/$(run)/summary.txt); \
	if [ $$status -eq 0 ]; then touch $@; else echo "flat timing: failed, see $(PAIR_LAYOUT)/flat_*.log"; fi; \
	exit $$status

# DRC of the merged GDS across the seam, against the same bands of the block
$(PAIR_LAYOUT)/seam_drc.stamp: FORCE | $(PAIR_FINAL)/zblend_pair.gds
	$(call pair_stamp,$(PAIR_FINAL)/zblend_pair.gds $(BLOCK_VIEWS)/zblend.gds scripts/seam_drc.py,)

$(PAIR_LAYOUT)/seam_drc.pass: $(PAIR_LAYOUT)/seam_drc.stamp
	@rm -f $@
	python3 scripts/seam_drc.py $(PAIR_FINAL)/zblend_pair.gds $(BLOCK_VIEWS)/zblend.gds $(PAIR_LAYOUT)/seam_drc
	@touch $@

# Draw the routed pair, and a copy at half size for runs/
pair_picture: $(PAIR_FINAL)/zblend_pair.gds
	PICTURE_DEF=$(PAIR_FINAL)/zblend_pair.def PICTURE_PNG=$(CURDIR)/$(PAIR_LAYOUT)/zblend_pair.png PICTURE_WIDTH=1200 \
		MACRO_LEFS=$(BLOCK_VIEWS)/zblend.lef $(VIEWER) scripts/layout_picture.tcl
	python3 scripts/halve_png.py $(PAIR_LAYOUT)/zblend_pair.png runs/zblend_pair_route.png
