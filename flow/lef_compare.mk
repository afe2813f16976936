# Abstract against a released one

# The parent integrates a new release without edits only if the outline and
# every pin's layer, edge, offset and shape stay as released. LEF_BEFORE is
# the released hand-off LEF, built from that release's own commit.
LEF_BEFORE ?=
LEF_AFTER ?= $(BUILD)/handoff/$(DESIGN).lef
LEF_COMPARE_OUT := $(BUILD)/lef_compare

.PHONY: lef_compare lef_compare_moved
lef_compare:
	@test -n "$(LEF_BEFORE)" || { echo "lef_compare: give the released LEF in LEF_BEFORE"; exit 1; }
	python3 scripts/lef_compare.py $(LEF_BEFORE) $(LEF_AFTER)

# Move the first shape of one pin north by 0.096 um (one M4 track) in a copy
# of the released LEF, and expect the comparison to fail on exactly that pin
LEF_MOVED_PIN ?= clk
lef_compare_moved:
	@test -n "$(LEF_BEFORE)" || { echo "lef_compare_moved: give the released LEF in LEF_BEFORE"; exit 1; }
	@mkdir -p $(LEF_COMPARE_OUT)
	awk -v pin=$(LEF_MOVED_PIN) '$$1 == "PIN" && $$2 == pin { inside = 1 } \
		inside && $$1 == "RECT" && !moved { $$3 += 0.096; $$5 += 0.096; moved = 1 } \
		$$1 == "END" && $$2 == pin { inside = 0 } { print }' $(LEF_BEFORE) > $(LEF_COMPARE_OUT)/moved.lef
	@status=0; python3 scripts/lef_compare.py $(LEF_BEFORE) $(LEF_COMPARE_OUT)/moved.lef \
		> $(LEF_COMPARE_OUT)/moved.log || status=$$?; \
	cat $(LEF_COMPARE_OUT)/moved.log; \
	found=$$(grep -c '^lef_compare: pin [^ ]*: ' $(LEF_COMPARE_OUT)/moved.log); \
	if [ $$status -ne 1 ] || [ "$$found" -ne 1 ] || ! grep -q '^lef_compare: pin $(LEF_MOVED_PIN): ' $(LEF_COMPARE_OUT)/moved.log; then \
		echo "FAIL lef_compare_moved: exit $$status, the moved pin $(LEF_MOVED_PIN) was not found as the one difference"; exit 1; \
	fi; \
	echo "PASS lef_compare_moved: the comparison failed on the moved pin $(LEF_MOVED_PIN) alone"
