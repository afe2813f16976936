#!/usr/bin/env bash
# Hold branches behind clock gates on the release 1.3 RTL
set -uo pipefail

cd "$(dirname "$0")/.."
out=${HOLD_DEAD_OUT:-build/tests/hold_dead}
jobs=${HOLD_DEAD_JOBS:-4}
rm -rf "$out"
mkdir -p "$out"
failures=()
started=$SECONDS

# Checkers bound into each block: 16 on registers whose hold branch should
# be dead and 89 on registers whose load condition is narrower than their
# gate, with COEF_PHASES at 32
dead_checkers=16
live_checkers=89

# Take the RTL, its patch and its file list from release 1.3
# The patch is folded into rtl/ from release 1.4 on, so the check reads the
# release commit rather than the working tree.
base=${HOLD_DEAD_BASE:-e9715dd}
echo "hold_dead: 1.3 RTL from $base with eco/output_reset.patch"
mkdir -p "$out/base"
if ! git archive "$base" rtl eco/output_reset.patch designs/zblend.json design.json | tar -x -C "$out/base"; then
    echo "hold_dead: FAIL, no commit $base to take the 1.3 RTL from"
    exit 1
fi
if ! patch -p1 --forward --no-backup-if-mismatch -d "$out/base" < "$out/base/eco/output_reset.patch" > "$out/patch.log"; then
    cat "$out/patch.log"
    echo "hold_dead: FAIL, eco/output_reset.patch does not apply to the 1.3 RTL"
    exit 1
fi

# Take the benches, models, checkers and run lists of release 1.4
# The check was written for the 1.4 benches, which passed on the 1.3 RTL.
# Later benches add cases that fail on older RTL by design, so the check
# reads them from the release commit, as it reads the RTL.
bench_base=${HOLD_DEAD_BENCH:-c7e1249}
echo "hold_dead: benches and run lists from $bench_base"
mkdir -p "$out/bench"
if ! git archive "$bench_base" tb tests/hold_dead.sv designs/zblend.json design.json | tar -x -C "$out/bench"; then
    echo "hold_dead: FAIL, no commit $bench_base to take the benches from"
    exit 1
fi
bench_dir=$out/bench

# Read the RTL lists of 1.3 and the bench lists of 1.4
files() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' "$1" "$2"
}
bench() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' "$1" "$2"
}
mapfile -t block_rtl < <(files "$out/base/designs/zblend.json" files)
mapfile -t pair_rtl < <(files "$out/base/design.json" files)
mapfile -t block_bench < <(bench "$bench_dir/designs/zblend.json" files | sed "s|^|$bench_dir/|")
mapfile -t pair_bench < <(bench "$bench_dir/design.json" files | sed "s|^|$bench_dir/|")
mapfile -t block_runs < <(bench "$bench_dir/designs/zblend.json" plusargs)
mapfile -t pair_runs < <(bench "$bench_dir/design.json" plusargs)
block_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$bench_dir/designs/zblend.json")
pair_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$bench_dir/design.json")
if [[ ${#block_rtl[@]} -eq 0 || ${#pair_rtl[@]} -eq 0 || ${#block_bench[@]} -eq 0 || ${#pair_bench[@]} -eq 0 ||
    ${#block_runs[@]} -eq 0 || ${#pair_runs[@]} -eq 0 ]]; then
    echo "hold_dead: FAIL, a design description lists no files or runs"
    exit 1
fi

# Copy the 1.3 RTL for each variant
for variant in release stage_0 response; do
    mkdir -p "$out/$variant/rtl"
    cp "$out/base/rtl/"*.sv "$out/$variant/rtl/"
done

# Widen two gates, one on each clock, so that their registers see edges
# without their load condition while the function stays the same
widen() {
    python3 - "$1" "$2" "$3" <<'EDIT'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"hold_dead: {path}: no single '{old}' to edit")
open(path, "w").write(text.replace(old, new))
EDIT
}
widen "$out/stage_0/rtl/gain_blend.sv" ".enable      (pix_take)," ".enable      (pix_take || |valid)," ||
    failures+=("stage_0 edit")
widen "$out/response/rtl/apb_regs.sv" ".enable      (~presetn | decode)," ".enable      (~presetn | decode | psel)," ||
    failures+=("response edit")

# Build one bench with the bind on one variant
# The benches' test processes compile to very long functions, so the C++ is
# built at -O0, as gate_open builds it.
build() {
    local variant=$1
    local level=$2
    local top rtl_list bench_list
    local files=()
    if [[ $level == block ]]; then
        top=$block_top
        rtl_list=("${block_rtl[@]}")
        bench_list=("${block_bench[@]}")
    else
        top=$pair_top
        rtl_list=("${pair_rtl[@]}")
        bench_list=("${pair_bench[@]}")
    fi
    for file in "${rtl_list[@]}"; do
        files+=("$out/$variant/rtl/$(basename "$file")")
    done
    local obj=$out/$variant/$level
    echo "hold_dead: building the $level bench on $variant"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY --cc --main --exe --top-module "$top" \
        --x-initial unique --x-assign unique -Mdir "$obj" -o bench \
        "$bench_dir"/tb/models/ICGx1_ASAP7_75t_R.sv "$bench_dir"/tb/models/fakeram7_64x256.sv \
        "$bench_dir"/tb/models/fakeram7_64x28.sv "${files[@]}" "${bench_list[@]}" "$bench_dir"/tests/hold_dead.sv \
        > "$obj.build.log" 2>&1 &&
    make -C "$obj" -f "V$top.mk" -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 >> "$obj.build.log" 2>&1
}

# Run one bench, and say how it ended
# The error limit lets a run go on after a checker's first miss, so that
# every checker prints its counts.
run() {
    local variant=$1
    local level=$2
    local plusargs=$3
    local name
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    local log=$out/$variant/$level.$name.log
    local begin=$SECONDS
    # shellcheck disable=SC2086
    "$out/$variant/$level/bench" +verilator+seed+1 +verilator+error+limit+1000 $plusargs +period_ns=0.909 > "$log" 2>&1
    echo "$?" > "$log.status"
    echo "hold_dead: $variant $level $plusargs ended (exit $(cat "$log.status"), $(grep -h '^BENCH' "$log" || echo 'no verdict'), $((SECONDS - begin)) s)"
}
export -f run
export out

build_ok=1
for target in "release block" "release pair" "stage_0 block" "response block"; do
    # shellcheck disable=SC2086
    if ! build $target; then
        echo "hold_dead: FAIL, the ${target#* } bench on ${target% *} did not build ($out/${target% *}/${target#* }.build.log)"
        failures+=("build ${target}")
        build_ok=0
    fi
done
echo "hold_dead: benches built in $((SECONDS - started)) s"

# Run every block run with +hold_in_reset, every pair run, and the workload on each widened copy
if [[ $build_ok -eq 1 ]]; then
    {
        for plusargs in "${block_runs[@]}"; do
            echo "release block $plusargs +hold_in_reset"
        done
        for plusargs in "${pair_runs[@]}"; do
            echo "release pair $plusargs"
        done
        echo "stage_0 block +test=workload +hold_in_reset"
        echo "response block +test=workload +hold_in_reset"
    } > "$out/runs.txt"
    # Start the longest runs first
    sort -t' ' -k2,2r "$out/runs.txt" | xargs -P "$jobs" -I{} bash -c 'set -- {}; variant=$1; level=$2; shift 2; run "$variant" "$level" "$*"'
fi
echo "hold_dead: runs ended after $((SECONDS - started)) s"

# Judge the runs and add up every checker
python3 - "$out" "$dead_checkers" "$live_checkers" <<'JUDGE' || failures+=("checks")
import pathlib
import re
import sys

out = pathlib.Path(sys.argv[1])
dead_expected = int(sys.argv[2])
live_expected = int(sys.argv[3])
line_pattern = re.compile(
    r"^hold_dead: (dead|live) (.+), (\d+) rises, (\d+) (misses|holds), (\d+) in shift \((\S+)\)$")
failed = False


def fail(message):
    global failed
    failed = True
    print(f"hold_dead: FAIL {message}")


def read(log):
    """Return the checkers of one run by instance path, and whether the run passed."""
    text = log.read_text(errors="replace")
    status = pathlib.Path(f"{log}.status")
    exit_code = status.read_text().strip() if status.exists() else "none"
    checkers = {}
    for line in text.splitlines():
        if not line.startswith("hold_dead: ") or " rose without " in line:
            continue
        match = line_pattern.match(line)
        if not match:
            fail(f"{log.name}: unread line: {line}")
            continue
        kind, label, rises, misses, _, shifted, path = match.groups()
        checkers[path] = (kind, label, int(rises), int(misses), int(shifted))
    other_errors = [line for line in text.splitlines()
                    if line.startswith("%Error") and "hold_dead: " not in line]
    passed = exit_code == "0" and "BENCH PASS" in text.splitlines() and not other_errors
    return checkers, passed, exit_code, other_errors


runs = [line.split(" ", 2) for line in (out / "runs.txt").read_text().splitlines()] \
    if (out / "runs.txt").exists() else []
if not runs:
    fail("no run was started")

totals = {}
for variant, level, plusargs in runs:
    name = plusargs.replace("+", "").replace(" ", ",")
    log = out / variant / f"{level}.{name}.log"
    if not log.exists():
        fail(f"{variant} {level} {plusargs}: no log")
        continue
    checkers, passed, exit_code, other_errors = read(log)
    instances = 2 if level == "pair" else 1
    dead = sum(1 for kind, *_ in checkers.values() if kind == "dead")
    live = sum(1 for kind, *_ in checkers.values() if kind == "live")
    if (dead, live) != (dead_expected * instances, live_expected * instances):
        fail(f"{variant} {level} {plusargs}: {dead} dead and {live} live checkers reported, "
             f"not {dead_expected * instances} and {live_expected * instances}")

    if variant != "release":
        # A widened gate must make its own checker miss
        expected = {"stage_0": "gain_blend luma_0 chroma_0 flags_0",
                    "response": "apb_regs response"}[variant]
        missed = sorted({label for kind, label, rises, misses, _ in checkers.values()
                         if kind == "dead" and misses > 0})
        own = [(rises, misses) for kind, label, rises, misses, _ in checkers.values() if label == expected]
        if own and own[0][1] > 0:
            print(f"hold_dead: {variant} caught: {expected} missed {own[0][1]} of {own[0][0]} rises"
                  f" (dead checkers that missed: {', '.join(missed)})")
        else:
            fail(f"{variant}: {expected} did not miss")
        continue

    if not passed:
        fail(f"{level} {plusargs}: the run did not pass (exit {exit_code}"
             + (f", {other_errors[0]}" if other_errors else "") + f"), {log}")
    for path, (kind, label, rises, misses, shifted) in checkers.items():
        key = (level, kind, label)
        total = totals.setdefault(key, [0, 0, 0])
        total[0] += rises
        total[1] += misses
        total[2] += shifted

# Write the sums of each level, and print those of the dead checkers
def order(item):
    (level, kind, label), _ = item
    match = re.match(r"(.*)\[(\d+)\]$", label)
    return (level, kind, match.group(1), int(match.group(2))) if match else (level, kind, label, -1)


with open(out / "summary.txt", "w") as summary:
    for level in ("block", "pair"):
        rows = sorted((item for item in totals.items() if item[0][0] == level), key=order)
        if not rows:
            fail(f"no {level} run reported its checkers")
            continue
        print(f"hold_dead: {level} runs, summed over runs and instances:")
        for (_, kind, label), (rises, misses, shifted) in rows:
            word = "misses" if kind == "dead" else "holds"
            row = f"{level:5s}  {kind:4s}  {label:50s} {rises:9d} rises {misses:9d} {word} {shifted:7d} in shift"
            summary.write(row + "\n")
            if kind == "dead":
                print(f"    {row}")
        for kind in ("dead", "live"):
            count = sum(1 for key in totals if key[0] == level and key[1] == kind)
            rises = sum(value[0] for key, value in totals.items() if key[0] == level and key[1] == kind)
            misses = sum(value[1] for key, value in totals.items() if key[0] == level and key[1] == kind)
            print(f"hold_dead: {level} {kind} checkers {count}, {rises} rises, {misses} "
                  + ("misses" if kind == "dead" else "holds"))
print(f"hold_dead: every checker's sums are in {out / 'summary.txt'}")

# A dead checker that misses, or any checker that never rises, fails
labels = {}
for (level, kind, label), (rises, misses, shifted) in totals.items():
    entry = labels.setdefault((kind, label), [0, 0])
    entry[0] += rises
    entry[1] += misses
for (kind, label), (rises, misses) in sorted(labels.items()):
    if rises == 0:
        fail(f"{label}: its gated clock never rose with s_scan_en at 0")
    if kind == "dead" and misses > 0:
        fail(f"{label}: {misses} rises without its reset or load condition, so its hold branch ran")
    if kind == "live" and misses == 0:
        print(f"hold_dead: note: {label} is narrower than its gate, but no run reached its hold branch")

sys.exit(1 if failed else 0)
JUDGE

echo "hold_dead: took $((SECONDS - started)) s"
if [[ ${#failures[@]} -gt 0 ]]; then
    echo "hold_dead: FAIL (${failures[*]})"
    exit 1
fi
echo "hold_dead: PASS, logs in $out"
