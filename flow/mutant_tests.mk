# Tests outside the block bench for mutants that it leaves alive

# Each test in tests/mutant_*.sv passes on the RTL and fails on a copy with
# its mutant applied
.PHONY: mutant_tests
mutant_tests:
	bash scripts/mutant_tests.sh
