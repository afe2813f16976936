#!/usr/bin/env bash
# Equivalence of two releases' RTL with the clock gates read as enables
set -euo pipefail

# Take the work folder, then the reference RTL, then after -- the new RTL
work=$(realpath -m "$1")
shift
golden=()
while [[ $# -gt 0 && $1 != -- ]]; do
    golden+=("$(realpath "$1")")
    shift
done
shift
candidate=()
for file in "$@"; do
    candidate+=("$(realpath "$file")")
done
if [[ ${#golden[@]} -eq 0 || ${#candidate[@]} -eq 0 ]]; then
    echo "hold_equiv: FAIL, give the reference RTL, --, and the new RTL"
    exit 1
fi
threads=${HOLD_EQUIV_THREADS:-4}
wall=${HOLD_EQUIV_WALL_S:-1200}
libraries=(${SS_LIBS:?} ${MACRO_LIBS:?})
export HOLD_EQUIV_THREADS=$threads
tools=$(realpath "$(dirname "$0")")

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
echo "hold_equiv: work folder $work"
sha256sum "${golden[@]}" > golden.sha256
sha256sum "${candidate[@]}" > candidate.sha256

# Compare the ports of both tops
gatesyn ports --top zblend -o golden_ports.json "${golden[@]}" > ports.log 2>&1
gatesyn ports --top zblend -o candidate_ports.json "${candidate[@]}" >> ports.log 2>&1
python3 - golden_ports.json candidate_ports.json <<'PORTS'
import json
import sys

def ports(path):
    module = json.load(open(path))["modules"]["zblend"]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}

golden, candidate = (ports(path) for path in sys.argv[1:])
if golden != candidate:
    for name in sorted(set(golden) | set(candidate)):
        if golden.get(name) != candidate.get(name):
            print(f"hold_equiv: port {name}: {golden.get(name)} against {candidate.get(name)}")
    sys.exit("hold_equiv: FAIL, the ports differ")
print(f"hold_equiv: {len(golden)} ports, the same names, directions and widths")
PORTS

# Write the reference from the old RTL
ref_options=(--top zblend -G "COEF_PHASES=${COEF_PHASES:-32}")
for library in "${libraries[@]}"; do
    ref_options+=(--lib "$library")
done
echo "hold_equiv: writing the reference"
gatesyn ref "${ref_options[@]}" --findings in/ref.findings -o in/ref.v "${golden[@]}" > reference.log 2>&1 || {
    cat reference.log
    echo "hold_equiv: FAIL, no reference"
    exit 1
}
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case|z|stop) ' in/ref.findings | sed 's/^/hold_equiv: reference finding: /'
fi

# Build the new RTL into a netlist, with its stages as hints
echo "hold_equiv: building the new RTL"
begin=$SECONDS
gatesyn "$tools/hold_equiv_synth.tcl" candidate "${candidate[@]}" > synth.log 2>&1 || {
    tail -20 synth.log
    echo "hold_equiv: FAIL, the new RTL did not build"
    exit 1
}
cp candidate/net.v in/net.v
cp -r candidate/stages in/stages
echo "hold_equiv: built in $((SECONDS - begin)) s"

# Write the job
quote() {
    local item
    local list=()
    for item in "$@"; do
        list+=("'$item'")
    done
    local IFS=,
    echo "[${list[*]}]"
}
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'zblend'"
    echo "verilog_design2_top: 'zblend'"
    echo "liberty_files: $(quote "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock_gates: as_enables"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    echo "constants: {s_scan_en: 0, s_test_mode: 0}"
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
} > job.yaml

# Prove it; only exit 0 is a proof
echo "hold_equiv: running eqcheck, at most $wall s on $threads threads"
begin=$SECONDS
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
tail -25 eqcheck.out
echo "hold_equiv: eqcheck took $((SECONDS - begin)) s"
case $status in
    0) echo "hold_equiv: PASS, the new RTL equals the old with s_scan_en and s_test_mode at 0 and the gates as enables" ;;
    1) echo "hold_equiv: FAIL, not equivalent (exit 1)" ;;
    2) echo "hold_equiv: FAIL, no answer (exit 2), which is not a proof" ;;
    *) echo "hold_equiv: FAIL, the check could not run (exit $status)" ;;
esac
exit $((status == 0 ? 0 : 1))
