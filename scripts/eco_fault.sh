#!/usr/bin/env bash
# Fault case of the metal-only ECO on the base and on the patched RTL
set -uo pipefail

cd "$(dirname "$0")/.."
start=$(date +%s)
eco_rtl=${ECO_RTL_DIR:?give the patched RTL folder in ECO_RTL_DIR}
out=build/tests/eco_fault
mkdir -p "$out"
rm -f "$out"/*.log

# Build the bench on the base RTL and on the patched copy
echo "eco_fault: building the bench on the base RTL"
bash scripts/bench_frames.sh build || exit 1
echo "eco_fault: building the bench on $eco_rtl"
BENCH_RTL_DIR=$eco_rtl BENCH_WORK=build/tests/bench_eco bash scripts/bench_frames.sh build || exit 1

# Run every sign-off run with the output held to the interface through resets
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/zblend.json"))["bench"]["plusargs"]))')
for side in base eco; do
    bench=build/tests/bench_rtl/obj/bench
    [[ $side == eco ]] && bench=build/tests/bench_eco/obj/bench
    for run in "${runs[@]}"; do
        name=$side.$(echo "$run" | tr -d '+' | tr ' =' ',-')
        "$bench" +verilator+seed+1 $run +hold_in_reset +period_ns=0.909 > "$out/$name.log" 2>&1 &
    done
done
wait

# The base must fail in reset, and the patched RTL must pass every run
status=0
base_failed=0
for log in "$out"/base.*.log; do
    count=$(grep -c "in reset: " "$log")
    if [[ $count -gt 0 ]]; then
        base_failed=$((base_failed + 1))
        echo "eco_fault: base $(basename "$log" .log): $count outputs wrong in reset, first:"
        grep -m 1 "in reset: " "$log" | sed 's/^/    /'
    fi
done
for log in "$out"/eco.*.log; do
    if tail -n 5 "$log" | grep -q "^BENCH PASS" && ! grep -q "^ERROR\|BENCH FAIL" "$log"; then
        echo "eco_fault: patched $(basename "$log" .log): BENCH PASS"
    else
        echo "eco_fault: patched $(basename "$log" .log): FAIL"
        grep -m 3 "^ERROR" "$log" | sed 's/^/    /'
        status=1
    fi
done
echo "eco_fault: base runs that fail in reset: $base_failed of ${#runs[@]}"
if [[ $base_failed -eq 0 ]]; then
    echo "eco_fault: the base passed, so the case no longer shows the fault"
    status=1
fi
echo "eco_fault: $(($(date +%s) - start)) s, logs in $out"
if [[ $status -eq 0 ]]; then
    echo "eco_fault: PASS"
else
    echo "eco_fault: FAIL"
fi
exit $status
