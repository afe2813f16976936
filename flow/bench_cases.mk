# Bench cases against the RTL that each was written to catch

# Each case of the frame start after a core reset, the output marks in a
# reset, the test register, the walker's row start and the window requested
# in the edge of an abort passes on the RTL and fails on the release 1.4 or
# 1.6 RTL, on the RTL before the frame sync edge register reset to 1, or on a
# copy with one edit. The test register
# case runs only here, with tests/macro_test_load.sv standing in for its
# scan load.
.PHONY: bench_cases
bench_cases:
	bash scripts/bench_cases.sh
