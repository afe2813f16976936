#!/usr/bin/env bash
# Clock gate open conditions on the block bench
set -uo pipefail

cd "$(dirname "$0")/.."
out=${GATE_OPEN_OUT:-build/tests/gate_open}
jobs=${GATE_OPEN_JOBS:-4}
checks=${GATE_OPEN_CHECKS:-tests/gate_open.sv}
variants=${GATE_OPEN_VARIANTS-valid6 taps_se write_coef}
rm -rf "$out"
mkdir -p "$out"
failures=()
start_time=$SECONDS

# Read the lines that the probes and checks print
# Every clock_gate instance of the elaborated design prints one probe line,
# and every check names the gate that it watches by its path inside the
# module it is bound to. Any other gate_open line fails.
cat > "$out/gates.py" <<'PARSE'
import re
import sys

probe_line = re.compile(r"gate_open: gate (\S+)\.u_gate_probe, (\d+) rises$")
check_line = re.compile(r"gate_open: checked (\S+), (\d+) rises, (\d+) with the condition false \((\S+)\)$")
miss_line = re.compile(r"gate_open: (\S+) rose with its open condition false \((\S+)\)$")


def gate_path(name, check):
    parent = re.match(r"(.*?)\.u_gate_open\.", check)
    if not parent:
        sys.exit(f"gate_open: check {check} is not bound as u_gate_open")
    return parent.group(1) + "." + name


def read(log):
    gates, checks, missed, unparsed = {}, {}, set(), []
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        sys.exit(f"gate_open: {error}")
    for line in lines:
        if "gate_open:" not in line:
            continue
        text = line[line.index("gate_open:"):]
        if match := probe_line.match(text):
            gates[match[1]] = int(match[2])
        elif match := check_line.match(text):
            path = gate_path(match[1], match[4])
            checks.setdefault(path, []).append((int(match[2]), int(match[3])))
        elif match := miss_line.match(text):
            missed.add(gate_path(match[1], match[2]))
        else:
            unparsed.append(line)
    return gates, checks, missed, unparsed


command, log = sys.argv[1], sys.argv[2]
gates, checks, missed, unparsed = read(log)

# Match every gate to exactly one check with the same number of rises
if command == "match":
    problems = [f"unparsed line: {line}" for line in unparsed]
    if not gates:
        problems.append("no clock gate printed its probe line")
    for path, rises in sorted(gates.items()):
        found = checks.get(path, [])
        if len(found) != 1:
            problems.append(f"{path}: {len(found)} checks")
        elif found[0][0] != rises:
            problems.append(f"{path}: the check counted {found[0][0]} rises, the gate {rises}")
    for path in sorted(set(checks) - set(gates)):
        problems.append(f"{path}: checked, but no such clock gate")
    misses = sum(miss for found in checks.values() for _, miss in found)
    print(f"{len(gates)} {len(checks)} {misses}")
    for problem in problems:
        print(problem)
    sys.exit(1 if problems else 0)

# List the gates that rose with the condition false, or that never rose
if command == "missed":
    print("\n".join(sorted(missed)))
elif command == "idle":
    print("\n".join(path for path, rises in sorted(gates.items()) if rises == 0))
PARSE

# Read the RTL, the bench and its runs from the design's description
design=designs/zblend.json
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design)
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $design)
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $design)

# Name each log after its run's plusargs, as sign-off names the runs
log_name() {
    echo "$1" | tr -d '+' | tr ' ' ','
}

# Find the workload run
workload=()
for plusargs in "${runs[@]}"; do
    if [[ " $plusargs " == *" +test=workload "* ]]; then
        workload+=("$plusargs")
    fi
done
if [[ ${#workload[@]} -ne 1 ]]; then
    echo "gate_open: FAIL ${#workload[@]} workload runs in $design, expected one"
    exit 1
fi

# Copy the RTL for each variant
for variant in good $variants; do
    mkdir -p "$out/$variant/rtl"
    cp "${rtl[@]}" "$out/$variant/rtl/"
done

# Hold valid[6] of the reference path at 1 on its register's output
if [[ " $variants " == *" valid6 "* ]]; then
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
fi

# Tie the test pin of the luma tap line's gate to 1
if [[ " $variants " == *" taps_se "* ]]; then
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
fi

# Hold the coefficient table's write decode at 1, so that every phase's gate
# opens whenever the address selects it
if [[ " $variants " == *" write_coef "* ]]; then
python3 - "$out/write_coef/rtl/apb_regs.sv" <<'EDIT' || failures+=("write_coef edit")
import re
import sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"assign write_coef\s*=[^;]*;", "assign write_coef = 1'b1;", text)
if count != 1:
    sys.exit(f"gate_open: {path}: no single assignment of write_coef")
open(path, "w").write(text)
EDIT
fi

# Build the bench with the checks on one variant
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
        tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv \
        "${files[@]}" "${bench[@]}" "$checks" > "$out/$variant/build.log" 2>&1 &&
    make -C "$out/$variant/obj" -f Vzblend_tb.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 \
        OPT_SLOW=-O0 >> "$out/$variant/build.log" 2>&1
}

# Run the bench, and print each run's result
run() {
    local variant=$1
    local plusargs=$2
    local extra=$3
    local log
    local status
    local missed
    log=$out/$variant/$(log_name "$plusargs").log
    # shellcheck disable=SC2086
    "$out/$variant/obj/bench" +verilator+seed+1 $extra $plusargs +period_ns=0.800 > "$log" 2>&1
    status=$?
    missed=$(grep -c 'gate_open: .* rose with' "$log")
    if [[ $status -ne 0 || $missed -ne 0 ]] || ! grep -q '^BENCH PASS$' "$log"; then
        echo "gate_open: $variant $plusargs fails (exit $status, $missed gates opened with the condition false, $(grep -h '^BENCH' "$log"))"
    else
        echo "gate_open: $variant $plusargs passes"
    fi
}
export -f run log_name
export out

# Run every run on the RTL, where no gate may miss, and match every clock
# gate of the elaborated design to one check
good_ok=1
gate_count=
if build good; then
    echo "gate_open: built good after $((SECONDS - start_time)) s"
    printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run good "{}" ""'
    for plusargs in "${runs[@]}"; do
        log=$out/good/$(log_name "$plusargs").log
        if [[ ! -f $log ]]; then
            echo "gate_open: FAIL no log of the RTL's run $plusargs ($log)"
            good_ok=0
            continue
        fi
        if ! grep -q '^BENCH PASS$' "$log" || grep -q '%Error\|BENCH FAIL' "$log"; then
            echo "gate_open: FAIL the RTL's run $plusargs did not pass ($log)"
            good_ok=0
        fi
        matched=$(python3 "$out/gates.py" match "$log")
        status=$?
        read -r gates checked misses <<< "$(head -n 1 <<< "$matched")"
        echo "gate_open: $plusargs: ${gates:-no} clock gates, ${checked:-no} checked, ${misses:-no count of} rises with the condition false"
        if [[ $status -ne 0 ]]; then
            echo "gate_open: FAIL gates and checks of run $plusargs do not match:"
            tail -n +2 <<< "$matched" | sed 's/^/    /'
            good_ok=0
        fi
        if [[ -n $gate_count && $gates != "$gate_count" ]]; then
            echo "gate_open: FAIL run $plusargs has $gates clock gates, the run before $gate_count"
            good_ok=0
        fi
        gate_count=$gates
    done

    # Check that the workload opens every resampler gate
    log=$out/good/$(log_name "${workload[0]}").log
    if [[ ! -f $log ]]; then
        echo "gate_open: FAIL no workload log ($log)"
        good_ok=0
    else
        idle=$(python3 "$out/gates.py" idle "$log")
        status=$?
        resampler=$(grep '\.u_\(luma\|chroma\)_resamp\.' <<< "$idle")
        if [[ $status -ne 0 ]]; then
            echo "gate_open: FAIL the workload log could not be read"
            good_ok=0
        elif [[ -n $resampler ]]; then
            echo "gate_open: FAIL resampler gates never opened in the workload:"
            sed 's/^/    /' <<< "$resampler"
            good_ok=0
        else
            echo "gate_open: every resampler gate opened in the workload"
        fi
        if [[ -n $idle ]]; then
            echo "gate_open: gates that never opened in the workload (their checks there see no rise):"
            sed 's/^/    /' <<< "$idle"
        fi
    fi
else
    echo "gate_open: FAIL the RTL's bench did not build ($out/good/build.log)"
    good_ok=0
fi
[[ $good_ok -eq 1 ]] || failures+=("RTL")

# Run the workload on each changed copy, where the checks must fire
# The copies are built one after the other and run side by side. A raised
# error limit lets each run go on, so that every gate that misses is listed
# once.
built=()
for variant in $variants; do
    if build "$variant"; then
        built+=("$variant")
    else
        echo "gate_open: FAIL the $variant bench did not build ($out/$variant/build.log)"
        failures+=("$variant")
    fi
done
if [[ ${#built[@]} -gt 0 ]]; then
    echo "gate_open: built the changed copies after $((SECONDS - start_time)) s"
    export workload_run=${workload[0]}
    printf '%s\n' "${built[@]}" | xargs -P "$jobs" -I{} bash -c 'run {} "$workload_run" "+verilator+error+limit+1000"'
fi

for variant in "${built[@]}"; do
    log=$out/$variant/$(log_name "${workload[0]}").log
    if ! missed=$(python3 "$out/gates.py" missed "$log") || [[ -z $missed ]]; then
        echo "gate_open: FAIL no check fired on $variant"
        failures+=("$variant")
        continue
    fi
    echo "gate_open: $variant caught by:"
    sed 's/^/    /' <<< "$missed"

    # Check that the changed gates themselves are among them
    case $variant in
        valid6) expected=('\.u_luma_resamp\.u_vertical_gate$' '\.u_chroma_resamp\.u_row_gate$') ;;
        taps_se) expected=('\.u_luma_resamp\.u_taps_gate$') ;;
        write_coef) expected=('\.u_apb_regs\.g_coef\[[0-9]*\]\.u_coef_gate$') ;;
        *) expected=() ;;
    esac
    for gate in "${expected[@]}"; do
        if ! grep -q "$gate" <<< "$missed"; then
            echo "gate_open: FAIL no gate matching $gate missed on $variant"
            failures+=("$variant")
        fi
    done
done

echo "gate_open: $((SECONDS - start_time)) s"
if [[ ${#failures[@]} -gt 0 ]]; then
    echo "gate_open: FAIL (${failures[*]})"
    exit 1
fi
echo "gate_open: PASS, ${gate_count} clock gates each matched to one check, logs in $out"
