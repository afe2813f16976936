#!/usr/bin/env bash
# Bench cases against the RTL that each was written to catch
set -uo pipefail

cd "$(dirname "$0")/.."
out=${BENCH_CASES_OUT:-build/tests/bench_cases}
jobs=${BENCH_CASES_JOBS:-4}
release14=c7e1249
fsync_edge=7bb2b48~1
release16=fe1dc06
only=${BENCH_CASES_ONLY:-}
rm -rf "$out"
mkdir -p "$out"
failures=()
start_time=$SECONDS

# Read the RTL of both levels from their descriptions
read_files() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
mapfile -t block_rtl < <(read_files designs/zblend.json)
mapfile -t pair_rtl < <(read_files design.json)
if [[ ${#block_rtl[@]} -eq 0 || ${#pair_rtl[@]} -eq 0 ]]; then
    echo "bench_cases: FAIL no RTL files in designs/zblend.json or design.json"
    exit 1
fi

# Make the copies
# release14 is the RTL of release 1.4, fsync_edge the RTL before the frame
# sync edge register was reset to 1 and release16 the RTL of release 1.6,
# whose reference stream keeps a window requested in the edge of an abort,
# each from its own commit. The others are
# the RTL with one edit: the output stage of release 1.2 (eco/output_reset.patch
# taken back out), a second frame sync during the reload after a core reset
# held as an error, the test register kept through the core reset, the bypass
# selected by s_test_mode alone, and bit 22 of the row's first centre at 0
# where the walker reads it (pair survivor 14 of release 1.4).
edit() {
    python3 - "$@" <<'EDIT'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"bench_cases: {path}: '{old}' found {text.count(old)} times, not once")
open(path, "w").write(text.replace(old, new))
EDIT
}

make_copy() {
    local name=$1
    mkdir -p "$out/$name/rtl"
    case $name in
        release14)
            git archive "$release14" rtl | tar -x -C "$out/$name" || return 1
            ;;
        fsync_edge)
            git archive "$fsync_edge" rtl | tar -x -C "$out/$name" || return 1
            ;;
        release16)
            git archive "$release16" rtl | tar -x -C "$out/$name" || return 1
            ;;
        *)
            cp "${pair_rtl[@]}" "$out/$name/rtl/" || return 1
            ;;
    esac
    case $name in
        output12)
            patch -s -R -p1 -d "$out/$name" < eco/output_reset.patch
            ;;
        fsync_held)
            edit "$out/$name/rtl/shadow_regs.sv" \
                "assign fsync_error = fsync_rise & (frame_busy | (frame_pend_q & ~need_q));" \
                "assign fsync_error = fsync_rise & (frame_busy | frame_pend_q);"
            ;;
        register_kept)
            edit "$out/$name/rtl/zblend.sv" \
                "    if (!core_rst_n) begin
      macro_test_q <= 1'b0;
    end" \
                ""
            ;;
        select_test_mode)
            edit "$out/$name/rtl/zblend.sv" \
                "assign macro_test = s_test_mode & macro_test_q;" \
                "assign macro_test = s_test_mode;"
            ;;
        centre_row_y22)
            edit "$out/$name/rtl/coord_gen.sv" \
                "centre_base_y = centre_row_y;" \
                "centre_base_y = {centre_row_y[27:23], 1'b0, centre_row_y[21:4]};"
            ;;
    esac
}

# Build one bench on one copy
# The bench is built without optimization, since its test process alone
# takes about ten minutes to compile with it, and these runs are short. The
# block bench runs under tests/macro_test_load.sv, which stands in for the
# scan load of the test register, wherever the copy has that register.
build() {
    local name=$1
    local level=$2
    local top
    local files=()
    local sources=()
    if [[ $level == pair ]]; then
        top=zblend_pair_tb
        for file in "${pair_rtl[@]}"; do
            files+=("$out/$name/rtl/$(basename "$file")")
        done
        sources=(tb/zblend_pair_tb.sv)
    else
        for file in "${block_rtl[@]}"; do
            files+=("$out/$name/rtl/$(basename "$file")")
        done
        sources=(tb/zblend_tb.sv)
        top=zblend_tb
        if grep -q macro_test_q "$out/$name/rtl/zblend.sv"; then
            top=macro_test_load_tb
            sources+=(tests/macro_test_load.sv)
        fi
    fi
    echo "bench_cases: building the $level bench on $name ($top)"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --top-module "$top" -j "$jobs" \
        -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
        -Mdir "$out/$name/$level.obj" -o bench \
        tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv \
        "${files[@]}" tb/zblend_model.sv tb/zblend_agent.sv "${sources[@]}" \
        > "$out/$name/$level.build.log" 2>&1
}

# Cases, each as the copy, the bench, the test and whether it must pass
# Every case passes on the RTL. r51 runs here alone, because it needs the
# stand-in for the scan load; the others are also in the sign-off runs.
cases=(
    "rtl|block|r51|pass"
    "rtl|block|n1|pass"
    "rtl|block|r52|pass"
    "rtl|block|n2|pass"
    "rtl|block|b1_marks|pass"
    "rtl|pair|n1|pass"
    "rtl|pair|centre_rows|pass"
    "rtl|block|r56|pass"
    "rtl|pair|r56|pass"
    "rtl|block|abort_request|pass"
    "release14|block|n1|fail"
    "release14|block|r52|fail"
    "release14|block|n2|fail"
    "release14|pair|n1|fail"
    "output12|block|b1_marks|fail"
    "fsync_held|block|r52|fail"
    "register_kept|block|r51|fail"
    "select_test_mode|block|r51|fail"
    "centre_row_y22|pair|centre_rows|fail"
    "fsync_edge|block|r56|fail"
    "fsync_edge|pair|r56|fail"
    "release16|block|abort_request|fail"
)

# Keep the cases named in BENCH_CASES_ONLY, separated by commas
if [[ -n $only ]]; then
    kept=()
    for entry in "${cases[@]}"; do
        IFS='|' read -r name level test expect <<< "$entry"
        if [[ ,$only, == *",$test,"* ]]; then
            kept+=("$entry")
        fi
    done
    if [[ ${#kept[@]} -eq 0 ]]; then
        echo "bench_cases: FAIL no case is named $only"
        exit 1
    fi
    cases=("${kept[@]}")
fi

# Make every copy and build every bench that the cases need
declare -A copied
declare -A built
for entry in "${cases[@]}"; do
    IFS='|' read -r name level test expect <<< "$entry"
    if [[ -z ${copied[$name]:-} ]]; then
        if make_copy "$name"; then
            copied[$name]=yes
        else
            echo "bench_cases: FAIL the copy $name could not be made"
            failures+=("$name copy")
            copied[$name]=broken
        fi
    fi
    if [[ ${copied[$name]} != yes ]]; then
        continue
    fi
    if [[ -z ${built[$name.$level]:-} ]]; then
        if build "$name" "$level"; then
            built[$name.$level]=yes
        else
            echo "bench_cases: FAIL the $level bench did not build on $name ($out/$name/$level.build.log)"
            failures+=("$name $level build")
            built[$name.$level]=broken
        fi
    fi
done

# Run one case and judge it by the bench's own verdict
run_case() {
    local name=$1 level=$2 test=$3 expect=$4
    local log=$out/$name/$level.$test.log
    local result
    "$out/$name/$level.obj/bench" +test="$test" +hold_in_reset > "$log" 2>&1
    if tail -n 20 "$log" | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL\|%Error" "$log"; then
        result=pass
    elif grep -q "^BENCH FAIL" "$log"; then
        result=fail
    else
        result=broken
    fi
    if [[ $result == "$expect" ]]; then
        echo "bench_cases: $test on $name ($level): $result, as expected"
    else
        echo "bench_cases: FAIL $test on $name ($level): $result, expected $expect ($log)"
    fi
    if [[ $result == fail ]]; then
        grep -m 2 "ERROR" "$log" | sed "s/^/    [$name] /"
    fi
    [[ $result == "$expect" ]]
}

pids=()
labels=()
for entry in "${cases[@]}"; do
    IFS='|' read -r name level test expect <<< "$entry"
    if [[ ${built[$name.$level]:-} != yes ]]; then
        continue
    fi
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
        wait -n
    done
    run_case "$name" "$level" "$test" "$expect" > "$out/$name/$level.$test.result" &
    pids+=($!)
    labels+=("$test on $name")
done
for index in "${!pids[@]}"; do
    if ! wait "${pids[$index]}"; then
        failures+=("${labels[$index]}")
    fi
done
for entry in "${cases[@]}"; do
    IFS='|' read -r name level test expect <<< "$entry"
    cat "$out/$name/$level.$test.result" 2>/dev/null
done

echo "bench_cases: $((SECONDS - start_time)) s"
if [[ ${#failures[@]} -gt 0 ]]; then
    echo "bench_cases: FAIL (${failures[*]})"
    exit 1
fi
echo "bench_cases: PASS, logs in $out"
