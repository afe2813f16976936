# Tests outside the block and pair benches for mutants that they leave alive

# Each test in tests/mutant_*.sv passes on the RTL and fails on a copy with
# its mutant applied. A pair mutant is applied to its own instance alone.
.PHONY: mutant_tests
mutant_tests:
	bash scripts/mutant_tests.sh
