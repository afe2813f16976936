#!/usr/bin/env bash
# Frame sync and W1C cases against the clock period
set -uo pipefail

cd "$(dirname "$0")/.."
out=${GRADE_CASES_OUT:-build/tests/grade_cases}
jobs=${GRADE_CASES_JOBS:-4}
read -r -a periods <<< "${GRADE_CASES_PERIODS:-0.909 0.800}"
rm -rf "$out"
mkdir -p "$out"
failures=()
started=$SECONDS

# Read a field of a design description
description() {
    python3 -c 'import json, sys
data = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    data = data[key]
print("\n".join(data) if isinstance(data, list) else data)' "$@"
}

# Build each bench with the probe bound into every zblend
# The benches are built without optimization, as in make bench_cases, since
# these runs are short.
declare -A descriptions=([block]=designs/zblend.json [pair]=design.json)
for level in block pair; do
    mapfile -t rtl < <(description "${descriptions[$level]}" files)
    mapfile -t bench < <(description "${descriptions[$level]}" bench files)
    top=$(description "${descriptions[$level]}" bench top)
    echo "grade_cases: building the $level bench ($top) with tests/grade_probe.sv"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --top-module "$top" -j "$jobs" \
        -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
        -Mdir "$out/$level.obj" -o bench \
        tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv \
        "${rtl[@]}" "${bench[@]}" tests/grade_probe.sv > "$out/$level.build.log" 2>&1; then
        grep -m 10 "%Error" "$out/$level.build.log"
        echo "grade_cases: FAIL the $level bench did not build ($out/$level.build.log)"
        exit 1
    fi
done

# Take the sign-off runs that hold the cases, with their plusargs as listed
# The test before a case sets the phase of clk against pclk at its start, so
# each case runs in the same run as in sign-off.
runs=()
for level in block pair; do
    while read -r plusargs; do
        [[ -n $plusargs ]] && runs+=("$level|$plusargs")
    done < <(description "${descriptions[$level]}" bench plusargs | grep -E -- '\+test=([a-z0-9_]+,)*(n1|recovery)( |,|$)')
done
if [[ ${#runs[@]} -ne 4 ]]; then
    echo "grade_cases: FAIL expected an n1 and a recovery run at each level, found ${#runs[@]}"
    exit 1
fi

# Run every case at every period
for period in "${periods[@]}"; do
    for run in "${runs[@]}"; do
        IFS='|' read -r level plusargs <<< "$run"
        name=$level.$(sed 's/+test=//; s/ .*//; s/,/_/g' <<< "$plusargs").$period
        while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
            wait -n
        done
        echo "grade_cases: started $name ($plusargs +period_ns=$period)"
        "$out/$level.obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$out/$name.log" 2>&1 &
    done
done
wait

# Judge each run by the bench's verdict and the probe's lines
# N1: each instance sees exactly three frame syncs within 40 ns of a release,
# and the first two (5 and 25 ns) must come before the reload. W1C: the
# instance that the bench writes sees each offset from -2 to 2 once.
for period in "${periods[@]}"; do
    for run in "${runs[@]}"; do
        IFS='|' read -r level plusargs <<< "$run"
        name=$level.$(sed 's/+test=//; s/ .*//; s/,/_/g' <<< "$plusargs").$period
        log=$out/$name.log
        problems=()
        if ! tail -n 20 "$log" | grep -q "^BENCH PASS" || grep -q "^BENCH FAIL\|%Error" "$log"; then
            problems+=("no BENCH PASS")
        fi
        if ! grep -q "clk ${period} ns" "$log"; then
            problems+=("not run at $period ns")
        fi
        if [[ $plusargs == *n1* ]]; then
            instances=$(sed -n 's/^grade_probe: sync \([^ ]*\) .*/\1/p' "$log" | sort -u)
            [[ -n $instances ]] || problems+=("no frame sync after a release")
            for instance in $instances; do
                mapfile -t syncs < <(grep "^grade_probe: sync $instance " "$log" | awk '{print $4 " ns " $6}')
                reloads=$(grep "^grade_probe: reload $instance " "$log" | awk '{printf "%s%s", sep, $4; sep = ", "}')
                echo "grade_cases: $name: ${instance%.probe}: syncs at ${syncs[*]/%/,} reloads at ${reloads:-none} ns"
                if [[ ${#syncs[@]} -ne 3 ]]; then
                    problems+=("${instance%.probe}: ${#syncs[@]} syncs, not 3")
                elif [[ ${syncs[0]} != *before_reload || ${syncs[1]} != *before_reload ]]; then
                    problems+=("${instance%.probe}: the 5 or 25 ns sync came after the reload")
                fi
            done
        else
            written=$(grep "^grade_probe: w1c " "$log" | grep -v w1c_offsets | awk '{print $3}' | sort -u)
            if [[ $(wc -w <<< "$written") -ne 1 ]]; then
                problems+=("W1C near a set edge in $(wc -w <<< "$written") instances, not 1")
            fi
            for instance in $written; do
                counts=$(sed -n "s/^grade_probe: w1c_offsets $instance //p" "$log")
                seen=$(sed -n 's/.*first seen by a read \([0-9]*\) pclk edges.*/\1/p' "$log" | head -n 1)
                echo "grade_cases: $name: ${instance%.probe}: set edge found at ${seen:-?}, W1C at offsets -2 to 2: $counts"
                [[ $counts == "1 1 1 1 1" ]] || problems+=("${instance%.probe}: offsets $counts, not 1 1 1 1 1")
            done
        fi
        if [[ ${#problems[@]} -gt 0 ]]; then
            reasons=$(printf "%s, " "${problems[@]}")
            echo "grade_cases: $name FAIL (${reasons%, }, see $log)"
            failures+=("$name")
        else
            echo "grade_cases: $name PASS"
        fi
    done
done

echo "grade_cases: $((SECONDS - started)) s, logs in $out"
if [[ ${#failures[@]} -gt 0 ]]; then
    echo "grade_cases: FAIL (${failures[*]})"
    exit 1
fi
echo "grade_cases: PASS"
