#!/usr/bin/env bash
# Both benches at the grade's period
set -uo pipefail

cd "$(dirname "$0")/.."
out=${BENCH_GRADE_OUT:-build/bench_grade}
jobs=${BENCH_GRADE_JOBS:-4}
grade_ns=0.800
started=$SECONDS
failed=()
mkdir -p "$out"

# Check that both descriptions give clk the grade's period
# Sign-off runs every bench run at the first clock's period_ns.
for description in designs/zblend.json design.json; do
    first=$(python3 -c 'import json, sys; clock = json.load(open(sys.argv[1]))["clocks"][0]; print(clock["port"], clock["period_ns"])' "$description")
    if ! awk -v first="$first" -v grade="$grade_ns" 'BEGIN { split(first, f, " "); exit !(f[1] == "clk" && f[2] + 0 == grade + 0) }'; then
        echo "bench_grade: FAIL $description gives its first clock as '$first', not clk at $grade_ns ns"
        exit 1
    fi
done

# Run each level's bench runs through sign-off and list every run
for level in zblend zblend_pair; do
    echo "bench_grade: $level, every run of signoff/$level.toml at $grade_ns ns"
    signoff run "signoff/$level.toml" --only bench -j "$jobs" --out "$out/$level" > "$out/$level.log" 2>&1
    status=$?
    tail -n 1 "$out/$level.log" | sed "s/^/bench_grade: $level: /"
    python3 - "$out/$level" "$level" <<'LIST'
import json
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
level = sys.argv[2]
try:
    bench = json.loads((folder / "report.json").read_text())["checks"]["bench"]
except (OSError, KeyError, ValueError) as problem:
    print(f"bench_grade: {level}: FAIL no bench check in {folder}/report.json ({problem})")
    sys.exit(1)
bad = 0
for item in bench["items"]:
    name = item["name"]
    line = f"bench_grade: {level} {name}: {item['status']}"
    if name.startswith("run/"):
        log = folder / "bench" / f"run.{name[4:]}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        clock = re.search(r"clk (\S+) ns, pclk", text)
        finish = re.search(r"\$finish at (\S+); walltime (\S+) s", text)
        line += f", clk {clock.group(1) if clock else '?'} ns"
        line += f", {finish.group(1)} simulated in {finish.group(2)} s" if finish else ", no finish line"
    if item["status"] != "pass":
        line += f" ({item['text']})"
        bad += 1
    print(line)
print(f"bench_grade: {level}: bench {bench['status']} in {bench['seconds']} s")
sys.exit(1 if bad or bench["status"] != "pass" else 0)
LIST
    listed=$?
    if [[ $status -ne 0 || $listed -ne 0 ]]; then
        failed+=("$level bench")
    fi
done

# Run three frames at full size
echo "bench_grade: three frames at $grade_ns ns"
if ! FRAMES_OUT="$out/frames" make --no-print-directory frames; then
    failed+=(frames)
fi

# Check that the frame sync and W1C cases still reach their case
echo "bench_grade: frame sync and W1C cases at 0.909 and $grade_ns ns"
if ! GRADE_CASES_OUT="$out/cases" GRADE_CASES_JOBS="$jobs" bash scripts/grade_cases.sh; then
    failed+=(grade_cases)
fi

echo "bench_grade: $((SECONDS - started)) s, logs in $out"
if [[ ${#failed[@]} -gt 0 ]]; then
    echo "bench_grade: FAIL (${failed[*]})"
    exit 1
fi
echo "bench_grade: PASS"
