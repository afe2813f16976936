#!/usr/bin/env bash
# Tests for mutants that the block bench leaves alive
set -uo pipefail

cd "$(dirname "$0")/.."
out=${MUTANT_TESTS_OUT:-build/tests/mutants}
jobs=${MUTANT_TESTS_JOBS:-4}
rm -rf "$out"
mkdir -p "$out"
failures=()
start_time=$SECONDS

# Model the kit's clock gate: a latch on ENA | SE while CLK is low
cat > "$out/cells.sv" <<'CELL'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enabled;
  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end
  assign GCLK = CLK & enabled;
endmodule
CELL

# Read the RTL from the design's description
design=designs/zblend.json
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design)
if [[ ${#rtl[@]} -eq 0 ]]; then
    echo "mutant_tests: FAIL no RTL files in $design"
    exit 1
fi

# Mutants, each as its file, a pattern that must match exactly once, the
# text that replaces it, and the test that must fail on it
# The first is the survivor of the 1.4 draw (rtl/apb_regs.sv:287). The others
# hold the decode of the other word groups at 1 in the same way.
mutants=(
    "write_coef|apb_regs.sv|assign write_coef\s*=[^;]*;|assign write_coef = 1'b1;|mutant_set_write"
    "write_control|apb_regs.sv|assign write_control\s*=[^;]*;|assign write_control = 1'b1;|mutant_set_write"
    "write_warp|apb_regs.sv|assign write_warp\s*=[^;]*;|assign write_warp = 1'b1;|mutant_set_write"
    "write_gain|apb_regs.sv|assign write_gain\s*=[^;]*;|assign write_gain = 1'b1;|mutant_set_write"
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
text, count = re.subn(pattern, lambda match: replacement, text)
if count != 1:
    sys.exit(f"mutant_tests: {path}: '{pattern}' matched {count} times, not once")
open(path, "w").write(text)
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
            -Mdir "$out/$variant/$test.obj" -o bench "$out/cells.sv" tb/models/fakeram7_64x256.sv \
            tb/models/fakeram7_64x28.sv "${files[@]}" "tests/$test.sv" > "$out/$variant/$test.build.log" 2>&1; then
        echo "mutant_tests: $test did not build on $variant ($out/$variant/$test.build.log)"
        return 2
    fi
    "$out/$variant/$test.obj/bench" > "$log" 2>&1
    local status=$?
    grep "^$test: " "$log" | sed "s/^/    [$variant] /"
    if [[ $status -eq 0 ]] && [[ $(grep "^$test: \(PASS\|FAIL\)" "$log" | tail -n 1) == "$test: PASS" ]]; then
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
    IFS='|' read -r name file pattern replacement test <<< "$entry"
    copy_rtl "$name"
    if ! apply "$out/$name/rtl/$file" "$pattern" "$replacement"; then
        failures+=("$name edit")
        continue
    fi
    echo "mutant_tests: $name: rtl/$file, '$pattern' replaced by '$replacement'"
    run_test "$name" "$test"
    status=$?
    if [[ $status -eq 1 ]]; then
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
echo "mutant_tests: PASS, logs in $out"
