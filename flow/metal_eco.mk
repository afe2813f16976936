# zblend metal-only ECO on the frozen base

# The base keeps its RTL, scripts and database, so make rebuilds it as it
# was released. eco/$(ECO_NAME).patch changes a copy of the RTL, and
# eco/$(ECO_NAME).tcl makes the same change from spare cells on a copy of
# the base's routed database. The views and the hand-off folder are then
# written from the patched database into $(ECO_BUILD).
ECO_NAME ?= output_reset
ECO_BUILD := build/$(DESIGN)_eco
ECO_RTL := $(addprefix $(ECO_BUILD)/,$(RTL))
ECO_SIGNOFF = $(SIGNOFF_OUT)/$(DESIGN)_eco

# Sub-make on the ECO's folder
# The base stages are never rebuilt there: make takes the patched database
# and, for the checks, its views as they stand.
ECO_FINAL_MAKE = $(SUBMAKE) BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/vt.odb
ECO_CHECK_MAKE = $(ECO_FINAL_MAKE) -o $(ECO_BUILD)/views/$(DESIGN).gds -o $(ECO_BUILD)/handoff/MANIFEST \
	SIGNOFF_BLOCK=$(ECO_SIGNOFF)

.PHONY: metal_eco eco_rtl eco_synth eco_layout eco_equiv eco_fault eco_checks
metal_eco: eco_layout
eco_rtl: $(ECO_BUILD)/rtl/$(DESIGN).sv
eco_synth: $(ECO_BUILD)/synth.v

# Copy the RTL and apply the patch
$(ECO_BUILD)/rtl.stamp: FORCE
	$(call stamp,$(RTL) eco/$(ECO_NAME).patch,)

$(ECO_BUILD)/rtl/$(DESIGN).sv: $(ECO_BUILD)/rtl.stamp
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)/rtl
	cp $(RTL) $(ECO_BUILD)/rtl/
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO_BUILD) < eco/$(ECO_NAME).patch
	@test -s $@

# Synthesize the patched RTL for the checks that read a synthesized netlist
$(ECO_BUILD)/synth.stamp: FORCE | $(ECO_BUILD)/rtl/$(DESIGN).sv
	$(call stamp,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl,COEF_PHASES=$(COEF_PHASES) $(SYNTH_VERSION))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	$(SYNTH) $(ECO_BUILD) $(FUNC_SDC) $(ECO_RTL) 2>&1 | tee $(ECO_BUILD)/synth.log
	@test -s $@

# Patch a copy of the base's routed database, then write its views
# A file is copied only when its content differs, so the stamps of the
# stages below see the same inputs and nothing is redone.
eco_layout: eco_synth
	@test -s $(BUILD)/vt.odb && test -s $(BUILD)/floorplan.def || { echo "metal_eco: no routed base in $(BUILD)"; exit 1; }
	@mkdir -p $(ECO_BUILD)/base
	@for file in vt.odb vt.def vt.spef floorplan.def; do \
		cmp -s $(BUILD)/$$file $(ECO_BUILD)/base/$$file || cp $(BUILD)/$$file $(ECO_BUILD)/base/$$file; \
	done
	$(SUBMAKE) eco_spare BUILD=$(ECO_BUILD) ECO_PATCH=eco/$(ECO_NAME).tcl ECO_SPARE_FROM=$(ECO_BUILD)/base/vt.odb
	@grep -q '^drc 0$$' $(ECO_BUILD)/eco_spare_metrics.txt || { echo "metal_eco: the router left violations"; exit 1; }
	@for extension in odb def spef; do \
		cmp -s $(ECO_BUILD)/eco_spare.$$extension $(ECO_BUILD)/vt.$$extension || cp $(ECO_BUILD)/eco_spare.$$extension $(ECO_BUILD)/vt.$$extension; \
	done
	@cmp -s $(ECO_BUILD)/base/floorplan.def $(ECO_BUILD)/floorplan.def || cp $(ECO_BUILD)/base/floorplan.def $(ECO_BUILD)/floorplan.def
	$(ECO_FINAL_MAKE) final

# Prove the patched layout's netlist equal to the patched RTL
# The same case as the base: scan outputs left out, test pins at their
# functional values.
eco_equiv: eco_layout
	EQUIV_CLOCKS="clk pclk" EQUIV_CONSTANTS="s_scan_en=0 s_test_mode=0" \
	EQUIV_REMOVED_OUTPUTS=n_scan_out EQUIV_PARAMETERS=COEF_PHASES=$(COEF_PHASES) \
	$(EQUIV) $(ECO_BUILD)/equiv $(ECO_BUILD)/views/$(DESIGN).v $(ECO_BUILD)/synth_stages $(DESIGN) $(ECO_RTL)

# The bench's fault case on the base RTL, which must fail, and on the
# patched RTL, which must pass
eco_fault: eco_rtl
	ECO_RTL_DIR=$(ECO_BUILD)/rtl bash scripts/eco_fault.sh

# The project's measures of the patched block
eco_checks:
	$(ECO_CHECK_MAKE) clock_report liberty_agree slvt_share utilization gate_activity power_corners worst_paths route_picture
	GATE_NETLIST=$(ECO_BUILD)/views/$(DESIGN).v FRAMES_OUT=build/tests/gate_row_eco $(SUBMAKE) gate_row
