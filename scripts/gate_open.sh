#!/usr/bin/env bash
# Clock gate open conditions on the block bench
set -uo pipefail

cd "$(dirname "$0")/.."
out=${GATE_OPEN_OUT:-build/tests/gate_open}
jobs=${GATE_OPEN_JOBS:-4}
rm -rf "$out"
mkdir -p "$out"
failures=()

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

# Read the RTL, the bench and its runs from the design's description
design=designs/zblend.json
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design)
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $design)
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $design)

# Copy the RTL for each variant
for variant in good valid6 taps_se; do
    mkdir -p "$out/$variant/rtl"
    cp "${rtl[@]}" "$out/$variant/rtl/"
done

# Hold valid[6] of the reference path at 1 on its register's output (mutant 19)
python3 - "$out/valid6/rtl/ref_path.sv" <<'EDIT' || failures+=("valid6 edit")
import sys
path = sys.argv[1]
text = open(path).read()
edits = [
    ("  logic [9:3] valid;\n",
     "  logic [9:3] valid;\n  logic [9:3] valid_q;\n\n  assign valid = valid_q | 7'b0001000;\n"),
    ("      valid <= '0;\n", "      valid_q <= '0;\n"),
    ("      valid <= {valid[8:3], rd_valid};\n", "      valid_q <= {valid[8:3], rd_valid};\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"gate_open: {path}: no single '{old.strip()}' to edit")
    text = text.replace(old, new)
open(path, "w").write(text)
EDIT

# Tie the test pin of the luma tap line's gate to 1 (the pair's survivor 6)
python3 - "$out/taps_se/rtl/luma_resamp.sv" <<'EDIT' || failures+=("taps_se edit")
import re
import sys
path = sys.argv[1]
text = open(path).read()
pattern = r"(clock_gate u_taps_gate \([^;]*?\.test_enable \()gates_open(\))"
text, count = re.subn(pattern, r"\g<1>1'b1\g<2>", text, flags=re.S)
if count != 1:
    sys.exit(f"gate_open: {path}: no test pin of u_taps_gate to tie")
open(path, "w").write(text)
EDIT

# Build the bench with the bind on one variant
# The bench's test process compiles to one very long function, which takes
# several minutes with optimization, so the bench is built at -O0. Its runs
# are then about ten times slower than sign-off's.
build() {
    local variant=$1
    local files=()
    for file in "${rtl[@]}"; do
        files+=("$out/$variant/rtl/$(basename "$file")")
    done
    echo "gate_open: building $variant"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module zblend_tb \
        --x-initial unique --x-assign unique -Mdir "$out/$variant/obj" -o bench \
        "$out/cells.sv" tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv \
        "${files[@]}" "${bench[@]}" tests/gate_open.sv > "$out/$variant/build.log" 2>&1 &&
    make -C "$out/$variant/obj" -f Vzblend_tb.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 \
        OPT_SLOW=-O0 >> "$out/$variant/build.log" 2>&1
}

# Run the bench, and print each run's last lines
run() {
    local variant=$1
    local plusargs=$2
    local extra=$3
    local name
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    local log=$out/$variant/$name.log
    local status
    local missed
    # shellcheck disable=SC2086
    "$out/$variant/obj/bench" +verilator+seed+1 $extra $plusargs +period_ns=0.909 > "$log" 2>&1
    status=$?
    missed=$(grep -c 'gate_open: .* rose with' "$log")
    if [[ $status -ne 0 || $missed -ne 0 ]] || ! grep -q '^BENCH PASS$' "$log"; then
        echo "gate_open: $variant $name fails (exit $status, $missed gates opened with the condition false, $(grep -h '^BENCH' "$log"))"
    else
        echo "gate_open: $variant $name passes"
    fi
}
export -f run
export out

# Run every run on the RTL, where no gate may miss
good_ok=1
if build good; then
    printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run good "{}" ""'
    for plusargs in "${runs[@]}"; do
        log=$out/good/$(echo "$plusargs" | tr -d '+' | tr ' ' ',').log
        if ! grep -q '^BENCH PASS$' "$log" || grep -q '%Error\|BENCH FAIL' "$log"; then
            echo "gate_open: FAIL the RTL's run $plusargs did not pass ($log)"
            good_ok=0
        fi
        gates=$(grep -c '^gate_open: checked' "$log")
        if [[ $gates -ne 58 ]]; then
            echo "gate_open: FAIL $gates gates checked in run $plusargs, not 58"
            good_ok=0
        fi
    done

    # Check that the workload opens every resampler stage gate
    log=$out/good/test=workload.log
    idle=$(grep '^gate_open: checked \(luma\|chroma\)_resamp' "$log" | grep ', 0 rises' || true)
    if [[ -n $idle ]]; then
        echo "gate_open: FAIL resampler gates never opened in the workload:"
        echo "$idle"
        good_ok=0
    fi
else
    echo "gate_open: FAIL the RTL's bench did not build ($out/good/build.log)"
    good_ok=0
fi
[[ $good_ok -eq 1 ]] || failures+=("RTL")

# Run the workload on each changed copy, where the assertion must fire
# A raised error limit lets the run go on, so that every gate that misses is
# listed once.
for variant in valid6 taps_se; do
    if ! build "$variant"; then
        echo "gate_open: FAIL the $variant bench did not build ($out/$variant/build.log)"
        failures+=("$variant")
        continue
    fi
    run "$variant" "+test=workload" "+verilator+error+limit+1000"
    log=$out/$variant/test=workload.log
    missed=$(grep -o 'gate_open: .* rose with' "$log" | sed 's/gate_open: \(.*\) rose with/\1/' | sort -u)
    if [[ -z $missed ]]; then
        echo "gate_open: FAIL no assertion fired on $variant"
        failures+=("$variant")
        continue
    fi
    echo "gate_open: $variant caught by:"
    echo "$missed" | sed 's/^/    /'
    # Check that the changed gates themselves are among them
    case $variant in
        valid6) expected=("luma_resamp vertical" "chroma_resamp row") ;;
        taps_se) expected=("luma_resamp taps") ;;
    esac
    for gate in "${expected[@]}"; do
        if ! grep -qx "$gate" <<< "$missed"; then
            echo "gate_open: FAIL $gate did not miss on $variant"
            failures+=("$variant")
        fi
    done
done

if [[ ${#failures[@]} -gt 0 ]]; then
    echo "gate_open: FAIL (${failures[*]})"
    exit 1
fi
echo "gate_open: PASS, logs in $out"
