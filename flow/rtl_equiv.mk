# RTL against release 1.6 with the window request mend

# Prove the RTL in rtl/ equal to release 1.6's with both test pins at 0,
# after the one-line mend of window_requested has been put into a copy of
# 1.6. The proof then shows that rtl/ differs from 1.6 by that line alone.
# The mend adds a combinational term, so every register and clock gate of
# 1.6 stays and the ports must see the same values in every cycle.
RTL_EQUIV_BASE ?= fe1dc06
RTL_EQUIV_BUILD := build/rtl_equiv
RTL_EQUIV_RTL = $$(ls $(RTL_EQUIV_BUILD)/$(1)/rtl/*.sv | grep -v '/$(DESIGN)_pair\.sv$$')

.PHONY: rtl_equiv rtl_equiv_fault rtl_equiv_unmended rtl_equiv_base
rtl_equiv: rtl_equiv_base
	$(RTL_EQUIV) $(RTL_EQUIV_BUILD)/proof $(call RTL_EQUIV_RTL,base) -- $(RTL)

# Take the release RTL from its commit, and mend a copy of it
# The quote of 15'd0 is written as \x27 to keep it out of the shell.
rtl_equiv_base:
	rm -rf $(RTL_EQUIV_BUILD)/release $(RTL_EQUIV_BUILD)/base
	mkdir -p $(RTL_EQUIV_BUILD)/release
	git archive $(RTL_EQUIV_BASE) rtl | tar -x -C $(RTL_EQUIV_BUILD)/release
	cp -r $(RTL_EQUIV_BUILD)/release $(RTL_EQUIV_BUILD)/base
	python3 -c 'import sys; path = sys.argv[1]; text = open(path).read(); \
	    old = "assign window_requested = (request_count != 15\x27d0);"; \
	    assert text.count(old) == 1, "no single window_requested line to mend"; \
	    open(path, "w").write(text.replace(old, old[:-1] + " || request_issue;"))' \
	    $(RTL_EQUIV_BUILD)/base/rtl/frame_ctrl.sv

# Run the proof against 1.6 without the mend, which must fail
# This shows that the mend is a change the proof can see at the ports.
rtl_equiv_unmended: rtl_equiv_base
	$(RTL_EQUIV) $(RTL_EQUIV_BUILD)/unmended_proof $(call RTL_EQUIV_RTL,release) -- $(RTL)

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
	$(RTL_EQUIV) $(RTL_EQUIV_BUILD)/fault_proof $(call RTL_EQUIV_RTL,base) -- $(RTL_EQUIV_BUILD)/fault/*.sv
