#!/usr/bin/env bash
# Timing figures of the documents, measured on the RTL by tests/doc_timing.sv
# A measurement: it prints the figures, and fails when a case cannot run or
# finds an error (a COMMIT never loaded, pixels lost after an error, an owed
# error event that never sets ERROR). DOC_TIMING_RTL_DIR takes the RTL from
# another folder, DOC_TIMING_CASES picks cases.
set -uo pipefail

cd "$(dirname "$0")/.."
out=${DOC_TIMING_OUT:-build/tests/doc_timing}
jobs=${DOC_TIMING_JOBS:-6}
read -r -a cases <<< "${DOC_TIMING_CASES:-reload latency apb commit preset errors}"
periods=(0.800 0.909)
mkdir -p "$out"
rm -f "$out"/*.log "$out"/figures.txt

# Build the bench, unless its sources are those of the last build
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/zblend.json"))["files"]))')
if [[ -n ${DOC_TIMING_RTL_DIR:-} ]]; then
    rtl=$(for file in $rtl; do echo "$DOC_TIMING_RTL_DIR/$(basename "$file")"; done)
fi
sources="tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv $rtl tests/doc_timing.sv"
stamp=$(cat $sources scripts/doc_timing.sh | sha256sum)
if [[ -x $out/obj/doc_timing && $(cat "$out/stamp" 2>/dev/null) == "$stamp" ]]; then
    echo "doc_timing: the bench in $out is up to date"
else
    rm -rf "$out/obj"
    echo "doc_timing: verilating the bench into $out"
    if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --cc --main --exe \
        --top-module doc_timing_tb --x-initial unique --x-assign unique -j "$jobs" --build \
        --Mdir "$out/obj" --prefix Vdoc -o doc_timing $sources > "$out/verilate.log" 2>&1; then
        grep -m 10 "%Error" "$out/verilate.log"
        echo "doc_timing: FAIL (Verilator, see $out/verilate.log)"
        exit 1
    fi
    echo "$stamp" > "$out/stamp"
fi

# Run every case at both periods, a few at a time
pids=()
for period in "${periods[@]}"; do
    for name in "${cases[@]}"; do
        log=$out/${name}_${period}.log
        timeout 1200 "$out/obj/doc_timing" "+case=$name" "+period_ns=$period" > "$log" 2>&1 &
        pids+=($!)
        while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
            sleep 1
        done
    done
done
wait

failures=()
for period in "${periods[@]}"; do
    for name in "${cases[@]}"; do
        log=$out/${name}_${period}.log
        if ! grep -q "^doc_timing: DONE $name" "$log" || grep -q "^doc_timing: ERROR" "$log"; then
            grep -m 5 "^doc_timing: ERROR" "$log"
            failures+=("$name at $period ns")
        fi
        grep "^FIGURE" "$log" | sed "s/^FIGURE /$period $name /" >> "$out/figures.txt"
    done
done
cat "$out/figures.txt"
if [[ ${#failures[@]} -gt 0 ]]; then
    echo "doc_timing: FAIL (${failures[*]})"
    exit 1
fi
echo "doc_timing: figures in $out/figures.txt"
