# RTL against release 1.5

# Prove the RTL in rtl/ equal to release 1.5's with both test pins at 0.
# The 1.6 changes to the RTL are combinational, so every register and clock
# gate of 1.5 stays and the ports must see the same values in every cycle.
RTL_EQUIV_BASE ?= eb9bdcb
RTL_EQUIV_BUILD := build/rtl_equiv
RTL_EQUIV_BASE_RTL = $$(ls $(RTL_EQUIV_BUILD)/base/rtl/*.sv | grep -v '/$(DESIGN)_pair\.sv$$')

.PHONY: rtl_equiv rtl_equiv_fault rtl_equiv_base
rtl_equiv: rtl_equiv_base
	$(RTL_EQUIV) $(RTL_EQUIV_BUILD)/proof $(RTL_EQUIV_BASE_RTL) -- $(RTL)

# Take the release RTL from its commit
rtl_equiv_base:
	rm -rf $(RTL_EQUIV_BUILD)/base
	mkdir -p $(RTL_EQUIV_BUILD)/base
	git archive $(RTL_EQUIV_BASE) rtl | tar -x -C $(RTL_EQUIV_BUILD)/base

# Run the proof on a copy with one term inverted, which must fail
# The copy drops the inversion of the held beat in the reference stream's
# tready cases, so that a stream with nothing held is stalled.
rtl_equiv_fault: rtl_equiv_base
	rm -rf $(RTL_EQUIV_BUILD)/fault
	mkdir -p $(RTL_EQUIV_BUILD)/fault
	cp $(RTL) $(RTL_EQUIV_BUILD)/fault/
	python3 -c 'import sys; path = sys.argv[1]; text = open(path).read(); old = "= !ref_steps[port].held_next"; \
	    assert text.count(old) == 1, "no single held term to invert"; \
	    open(path, "w").write(text.replace(old, "= ref_steps[port].held_next"))' \
	    $(RTL_EQUIV_BUILD)/fault/frame_ctrl.sv
	$(RTL_EQUIV) $(RTL_EQUIV_BUILD)/fault_proof $(RTL_EQUIV_BASE_RTL) -- $(RTL_EQUIV_BUILD)/fault/*.sv
