# Macro bypass against release 1.4

# Prove the release 1.4 RTL and the RTL of the bypass commit equal with
# both test pins at 0. The commit after the bypass changes the frame start
# in func, so the new side is taken from the bypass commit and not from rtl/.
BYPASS_BASE ?= c7e1249
BYPASS_COMMIT ?= 22a578f
BYPASS_EQUIV_BUILD := build/bypass_equiv
BYPASS_RTL = $$(ls $(BYPASS_EQUIV_BUILD)/$(1)/rtl/*.sv | grep -v '/$(DESIGN)_pair\.sv$$')

.PHONY: bypass_equiv bypass_equiv_fault bypass_sources
bypass_equiv: bypass_sources
	$(BYPASS_EQUIV) $(BYPASS_EQUIV_BUILD)/proof $(call BYPASS_RTL,base) -- $(call BYPASS_RTL,bypass)

# Take both RTLs from their commits
bypass_sources:
	rm -rf $(BYPASS_EQUIV_BUILD)/base $(BYPASS_EQUIV_BUILD)/bypass
	mkdir -p $(BYPASS_EQUIV_BUILD)/base $(BYPASS_EQUIV_BUILD)/bypass
	git archive $(BYPASS_BASE) rtl | tar -x -C $(BYPASS_EQUIV_BUILD)/base
	git archive $(BYPASS_COMMIT) rtl | tar -x -C $(BYPASS_EQUIV_BUILD)/bypass

# Run the proof on a broken copy, which must fail
# BYPASS_FAULT=enable passes the motion macros' enable only while the bypass
# is on, so that in func they are never enabled. BYPASS_FAULT=select drops
# s_test_mode from the select, so that the test register alone turns the
# bypass on. BYPASS_FAULT=mux swaps the two inputs of the wrappers' read mux.
# The last two reach a port only through the read pipeline, and end with no
# answer when the budget runs out.
BYPASS_FAULT ?= enable
bypass_equiv_fault: bypass_sources
	rm -rf $(BYPASS_EQUIV_BUILD)/fault
	cp -r $(BYPASS_EQUIV_BUILD)/bypass $(BYPASS_EQUIV_BUILD)/fault
	python3 scripts/bypass_fault.py $(BYPASS_FAULT) $(BYPASS_EQUIV_BUILD)/fault/rtl
	$(BYPASS_EQUIV) $(BYPASS_EQUIV_BUILD)/fault_proof $(call BYPASS_RTL,base) -- $(call BYPASS_RTL,fault)
