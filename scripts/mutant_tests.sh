#!/usr/bin/env bash
# Tests for mutants that the block and pair benches leave alive
set -uo pipefail

cd "$(dirname "$0")/.."
out=${MUTANT_TESTS_OUT:-build/tests/mutants}
jobs=${MUTANT_TESTS_JOBS:-4}
rm -rf "$out"
mkdir -p "$out"
failures=()
misses=()
start_time=$SECONDS

# Read the RTL from the pair's description, which holds the block's files too
design=design.json
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design)
if [[ ${#rtl[@]} -eq 0 ]]; then
    echo "mutant_tests: FAIL no RTL files in $design"
    exit 1
fi

# Mutants, each as its file, a pattern that must match exactly once, the
# text that replaces it (groups as \1), the test that must fail on it, and
# for a pair mutant the instance path in zblend_pair that it is confined to
# The first is the survivor of the block's 1.4 draw (rtl/apb_regs.sv:287). The
# next three hold the decode of the other word groups at 1 in the same way.
# The next three are the survivors of the pair's 1.4 draw: u_lo's tap-line
# gate with its test pin at 1 (rtl/clock_gate.sv:11), bit 22 of u_lo's
# centre_row_y at 0 (rtl/coord_gen.sv:318), and rst_n at 1 in the reset term
# of u_hi's g_term[2] gate (rtl/shadow_regs.sv:214). The last three are
# survivors 21, 30 and 31 of the block's 1.6 draw in rtl/frame_ctrl.sv:
# skip_normal[0] inverted in the motion step that mv_tvalid 0 and mv_tuser 1
# select (line 376), mv_buf_after[1] at 1 (line 667), and the run term of
# mv_ready_after[0][1][0] at 0 (line 792).
mutants=(
    "write_coef|apb_regs.sv|assign write_coef\s*=[^;]*;|assign write_coef = 1'b1;|mutant_set_write|"
    "write_control|apb_regs.sv|assign write_control\s*=[^;]*;|assign write_control = 1'b1;|mutant_set_write|"
    "write_warp|apb_regs.sv|assign write_warp\s*=[^;]*;|assign write_warp = 1'b1;|mutant_set_write|"
    "write_gain|apb_regs.sv|assign write_gain\s*=[^;]*;|assign write_gain = 1'b1;|mutant_set_write|"
    "lo_taps_se|luma_resamp.sv|(clock_gate u_taps_gate \([^;]*?\.test_enable \()gates_open|\1(MUTANT ? 1'b1 : gates_open)|mutant_pair|u_lo.u_ref_path.u_luma_resamp"
    "lo_centre_row_y22|coord_gen.sv|centre_base_y = centre_row_y;|centre_base_y = MUTANT ? {centre_row_y[27:23], 1'b0, centre_row_y[21:4]} : centre_row_y;|mutant_pair|u_lo.u_coord_gen"
    "hi_term2_reset|shadow_regs.sv|(clock_gate u_term_gate \([^;]*?\.enable\s*\()~rst_n|\1(MUTANT && k == 2 ? 1'b0 : ~rst_n)|mutant_pair|u_hi.u_shadow_regs"
    "mv_idle_marker|frame_ctrl.sv|(assign mv_step\s*= )mv_steps\[\{mv_tvalid, mv_tuser\}\];|\1mv_steps[{mv_tvalid, mv_tuser}] ^ ({mv_tvalid, mv_tuser} == 2'b01 ? 16'h0010 : 16'h0000);|mutant_motion_stream|"
    "mv_buf_field_end|frame_ctrl.sv|(mv_buf_after\[m\] = rst_n && !frame_go && )\(mv_buf \^ \(1'\(m\) && \(mv_beat == 5'd31\)\)\);|\1(1'(m) ? 1'b1 : mv_buf);|mutant_motion_stream|"
    "mv_ready_take_run|frame_ctrl.sv|!\(1'\(a\) \? mv_steps\[port\]\.run_aborted : mv_steps\[port\]\.run_normal\)|(a == 0 && p == 1 && port == 0 ? 1'b0 : !(1'(a) ? mv_steps[port].run_aborted : mv_steps[port].run_normal))|mutant_motion_stream|"
)

# Mutants that no port can show since release 1.5, each with its reason
# They still run, and each stays a listed miss. One that is caught again
# fails the script, so that the list is corrected.
declare -A equivalent=(
    [hi_term2_reset]="every frame after a core reset now follows the reload, which writes X0 again, so the missed reset of u_hi's g_term[2] reaches no port (review case N1)"
)

# Sources that a test needs besides the RTL and its own file
declare -A test_sources=(
    [mutant_pair]="tests/gate_open.sv"
)

# Copy the RTL, and apply one mutant to the copy
copy_rtl() {
    local variant=$1
    mkdir -p "$out/$variant/rtl"
    cp "${rtl[@]}" "$out/$variant/rtl/"
}

apply() {
    python3 - "$@" <<'EDIT'
import re
import sys
path, pattern, replacement = sys.argv[1:]
text = open(path).read()
text, count = re.subn(pattern, replacement, text)
if count != 1:
    sys.exit(f"mutant_tests: {path}: '{pattern}' matched {count} times, not once")
open(path, "w").write(text)
EDIT
}

# Confine a mutant to one instance of the pair
# Every module on the path from zblend_pair down to the instance takes a
# parameter MUTANT, which only that path sets, so the other instances of the
# same modules keep the original logic. The leaf module's file is printed.
confine() {
    python3 - "$@" <<'EDIT'
import re
import sys
folder, path = sys.argv[1:]
parent = "zblend_pair"
value = "1'b1"
for instance in path.split("."):
    parent_file = f"{folder}/{parent}.sv"
    text = open(parent_file).read()
    pattern = r"\b(\w+)(\s+#\s*\((?:[^()]|\([^()]*\))*\))?\s+" + instance + r"\s*\("
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        sys.exit(f"mutant_tests: {parent_file}: {len(found)} instances {instance}, not one")
    match = found[0]
    child = match[1]
    if match[2]:
        parameters = re.sub(r"#\s*\(", f"#(.MUTANT({value}), ", match[2], count=1)
        text = text[:match.start()] + child + parameters + text[match.end(2):]
    else:
        text = text[:match.end(1)] + f" #(.MUTANT({value}))" + text[match.end(1):]
    open(parent_file, "w").write(text)

    child_file = f"{folder}/{child}.sv"
    text = open(child_file).read()
    header = re.compile(r"(module\s+" + child + r"\b(?:\s*import[^;]*;)?\s*)(#\s*\()?")
    match = header.search(text)
    if not match:
        sys.exit(f"mutant_tests: {child_file}: no header of module {child}")
    if match[2]:
        text = text[:match.end()] + "\n  parameter bit MUTANT = 1'b0," + text[match.end():]
    else:
        text = text[:match.end()] + "#(\n  parameter bit MUTANT = 1'b0\n) " + text[match.end():]
    open(child_file, "w").write(text)
    parent = child
    value = "MUTANT"
print(child_file)
EDIT
}

# Build one test on one copy of the RTL, and run it
run_test() {
    local variant=$1
    local test=$2
    local files=()
    local log=$out/$variant/$test.log
    for file in "${rtl[@]}"; do
        files+=("$out/$variant/rtl/$(basename "$file")")
    done
    echo "mutant_tests: building $test on $variant"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --top-module "${test}_tb" -j "$jobs" \
            -Mdir "$out/$variant/$test.obj" -o bench tb/models/ICGx1_ASAP7_75t_R.sv \
            tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv "${files[@]}" \
            ${test_sources[$test]:-} "tests/$test.sv" \
            > "$out/$variant/$test.build.log" 2>&1; then
        echo "mutant_tests: $test did not build on $variant ($out/$variant/$test.build.log)"
        return 2
    fi
    "$out/$variant/$test.obj/bench" > "$log" 2>&1
    local status=$?
    grep "^$test: \|%Error" "$log" | sed "s/^/    [$variant] /"
    local checks
    checks=$(grep -c "gate_open: checked" "$log")
    if [[ $checks -gt 0 ]]; then
        echo "    [$variant] $checks gate open checks, $(grep -c 'gate_open: checked .*, 0 with the condition false' "$log") without a miss"
    fi
    if [[ $status -eq 0 ]] && ! grep -q "%Error" "$log" &&
            [[ $(grep "^$test: \(PASS\|FAIL\)" "$log" | tail -n 1) == "$test: PASS" ]]; then
        return 0
    fi
    return 1
}

# Run every test on the RTL, where each must pass
mapfile -t tests < <(cd tests && ls mutant_*.sv | sed 's/\.sv$//')
if [[ ${#tests[@]} -eq 0 ]]; then
    echo "mutant_tests: FAIL no tests/mutant_*.sv"
    exit 1
fi
copy_rtl good
for test in "${tests[@]}"; do
    run_test good "$test"
    status=$?
    if [[ $status -eq 0 ]]; then
        echo "mutant_tests: $test passes on the RTL"
    else
        echo "mutant_tests: FAIL $test on the RTL (status $status)"
        failures+=("$test on the RTL")
    fi
done

# Run each mutant's test on its mutated copy, where it must fail
for entry in "${mutants[@]}"; do
    IFS='|' read -r name file pattern replacement test scope <<< "$entry"
    copy_rtl "$name"
    target=$out/$name/rtl/$file
    where="every instance"
    if [[ -n $scope ]]; then
        if ! target=$(confine "$out/$name/rtl" "$scope") || [[ $(basename "$target") != "$file" ]]; then
            echo "mutant_tests: FAIL $name: $scope does not lead to rtl/$file"
            failures+=("$name scope")
            continue
        fi
        where=$scope
    fi
    if ! apply "$target" "$pattern" "$replacement"; then
        failures+=("$name edit")
        continue
    fi
    echo "mutant_tests: $name: rtl/$file in $where, '$pattern' replaced by '$replacement'"
    run_test "$name" "$test"
    status=$?
    if [[ -n ${equivalent[$name]:-} ]]; then
        if [[ $status -eq 1 ]]; then
            echo "mutant_tests: FAIL $name caught by $test, but listed as equivalent"
            failures+=("$name listed")
        else
            echo "mutant_tests: MISS $name not caught by $test (status $status), listed: ${equivalent[$name]}"
            misses+=("$name")
        fi
    elif [[ $status -eq 1 ]]; then
        echo "mutant_tests: $name caught by $test"
    else
        echo "mutant_tests: FAIL $name not caught by $test (status $status)"
        failures+=("$name")
    fi
done

echo "mutant_tests: $((SECONDS - start_time)) s"
if [[ ${#failures[@]} -gt 0 ]]; then
    echo "mutant_tests: FAIL (${failures[*]})"
    exit 1
fi
if [[ ${#misses[@]} -gt 0 ]]; then
    echo "mutant_tests: PASS with ${#misses[@]} listed miss (${misses[*]}), logs in $out"
else
    echo "mutant_tests: PASS, logs in $out"
fi
