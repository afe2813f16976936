# Hold branches behind clock gates on release 1.3

# Bind a checker to every gated register of the 1.3 RTL with a hold branch,
# and run every block run (with +hold_in_reset) and every pair run of the
# release 1.4 benches. The registers whose load condition equals their
# gate's enable must never see an edge without it, and two copies with a
# widened gate must be caught.
.PHONY: hold_dead
hold_dead:
	bash scripts/hold_dead.sh

# Prove the release 1.4 RTL equal to release 1.3's with both test pins at 0
# and every clock gate read as an enable of the registers behind it
# Both sides come from their release commits, since the RTL in rtl/ has
# moved on from 1.4.
HOLD_BASE ?= e9715dd
HOLD_NEW ?= c7e1249
HOLD_EQUIV_BUILD := build/hold_equiv
HOLD_NEW_RTL = $$(ls $(HOLD_EQUIV_BUILD)/new/rtl/*.sv | grep -v '/$(DESIGN)_pair\.sv$$')

.PHONY: hold_equiv hold_equiv_rest
hold_equiv: hold_base
	$(HOLD_EQUIV) $(HOLD_EQUIV_BUILD)/proof $(HOLD_BASE_RTL) -- $(HOLD_NEW_RTL)

# Take the 1.3 RTL from its commit with the output-stage patch, and the 1.4
# RTL from its own
HOLD_BASE_RTL = $$(ls $(HOLD_EQUIV_BUILD)/base/rtl/*.sv | grep -v '/$(DESIGN)_pair\.sv$$')

.PHONY: hold_base
hold_base:
	rm -rf $(HOLD_EQUIV_BUILD)/base $(HOLD_EQUIV_BUILD)/new
	mkdir -p $(HOLD_EQUIV_BUILD)/base $(HOLD_EQUIV_BUILD)/new
	git archive $(HOLD_BASE) rtl eco/output_reset.patch | tar -x -C $(HOLD_EQUIV_BUILD)/base
	patch -p1 --forward --no-backup-if-mismatch -d $(HOLD_EQUIV_BUILD)/base < $(HOLD_EQUIV_BUILD)/base/eco/output_reset.patch
	git archive $(HOLD_NEW) rtl | tar -x -C $(HOLD_EQUIV_BUILD)/new

# Prove the rest with cr_hold's 1.3 load condition put back in a copy
# Loading cr_hold on every stage-11 edge is equal at the ports only through
# the pixel order, which the check has not decided, so this run shows what
# the other changes alone give.
hold_equiv_rest: hold_base
	rm -rf $(HOLD_EQUIV_BUILD)/rest
	mkdir -p $(HOLD_EQUIV_BUILD)/rest
	cp $(HOLD_NEW_RTL) $(HOLD_EQUIV_BUILD)/rest/
	python3 -c 'import sys; path = sys.argv[1]; text = open(path).read(); old = "    cr_hold <= ref_cr;\n"; \
	    assert text.count(old) == 1, "no single cr_hold load to change"; \
	    open(path, "w").write(text.replace(old, "    if (valid[10] && !delay[10].flags.col_odd && !delay[10].flags.row_odd) begin\n  " + old + "    end\n"))' \
	    $(HOLD_EQUIV_BUILD)/rest/gain_blend.sv
	$(HOLD_EQUIV) $(HOLD_EQUIV_BUILD)/rest_proof $(HOLD_BASE_RTL) -- $(HOLD_EQUIV_BUILD)/rest/*.sv
