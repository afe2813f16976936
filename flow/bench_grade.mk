# Benches at the grade's period

# Run every sign-off run of both levels at 0.800 ns, make frames, and the
# frame sync and W1C cases at 0.909 and 0.800 ns, naming each run that fails.
.PHONY: bench_grade grade_cases
bench_grade:
	bash scripts/bench_grade.sh

# Bind tests/grade_probe.sv into both benches and check that the N1 frame
# syncs come before the reload and that the W1C case meets the set edge
grade_cases:
	bash scripts/grade_cases.sh
