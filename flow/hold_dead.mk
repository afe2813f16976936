# Hold branches behind clock gates on release 1.3

# Bind a checker to every gated register of the 1.3 RTL with a hold branch,
# and run every block run (with +hold_in_reset) and every pair run. The
# registers whose load condition equals their gate's enable must never see
# an edge without it, and two copies with a widened gate must be caught.
.PHONY: hold_dead
hold_dead:
	bash scripts/hold_dead.sh

# Prove the RTL equal to release 1.3's with both test pins at 0 and every
# clock gate read as an enable of the registers behind it
HOLD_BASE ?= e9715dd
HOLD_EQUIV_BUILD := build/hold_equiv
HOLD_NEW_RTL ?= $(RTL)

.PHONY: hold_equiv
hold_equiv:
	rm -rf $(HOLD_EQUIV_BUILD)/base
	mkdir -p $(HOLD_EQUIV_BUILD)/base
	git archive $(HOLD_BASE) rtl eco/output_reset.patch | tar -x -C $(HOLD_EQUIV_BUILD)/base
	patch -p1 --forward --no-backup-if-mismatch -d $(HOLD_EQUIV_BUILD)/base < $(HOLD_EQUIV_BUILD)/base/eco/output_reset.patch
	$(HOLD_EQUIV) $(HOLD_EQUIV_BUILD)/proof $$(ls $(HOLD_EQUIV_BUILD)/base/rtl/*.sv | grep -v '/$(DESIGN)_pair\.sv$$') -- $(HOLD_NEW_RTL)
