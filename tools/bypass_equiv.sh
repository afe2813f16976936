#!/usr/bin/env bash
# Equivalence of release 1.4 and the macro bypass in func
set -euo pipefail

# Take the work folder, then the release 1.4 RTL, then after -- the new RTL
work=$(realpath -m "$1")
shift
golden=()
while [[ $# -gt 0 && $1 != -- ]]; do
    golden+=("$(realpath "$1")")
    shift
done
[[ $# -gt 0 ]] && shift
candidate=()
for file in "$@"; do
    candidate+=("$(realpath "$file")")
done
if [[ ${#golden[@]} -eq 0 || ${#candidate[@]} -eq 0 ]]; then
    echo "bypass_equiv: FAIL, give the 1.4 RTL, --, and the new RTL"
    exit 1
fi
threads=${BYPASS_EQUIV_THREADS:-4}
wall=${BYPASS_EQUIV_WALL_S:-600}
libraries=(${SS_LIBS:?} ${MACRO_LIBS:?})
tools=$(realpath "$(dirname "$0")")

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
echo "bypass_equiv: work folder $work"
sha256sum "${golden[@]}" > golden.sha256
sha256sum "${candidate[@]}" > candidate.sha256

# Compare the ports of both tops
if ! gatesyn ports --top zblend -o golden_ports.json "${golden[@]}" > ports.log 2>&1 ||
    ! gatesyn ports --top zblend -o candidate_ports.json "${candidate[@]}" >> ports.log 2>&1; then
    cat ports.log
    echo "bypass_equiv: FAIL, the ports could not be read"
    exit 1
fi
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
            print(f"bypass_equiv: port {name}: {golden.get(name)} against {candidate.get(name)}")
    sys.exit("bypass_equiv: FAIL, the ports differ")
print(f"bypass_equiv: {len(golden)} ports, the same names, directions and widths")
PORTS

# Write the reference from the 1.4 RTL
ref_options=(--top zblend -G "COEF_PHASES=${COEF_PHASES:-32}")
for library in "${libraries[@]}"; do
    ref_options+=(--lib "$library")
done
echo "bypass_equiv: writing the reference from the 1.4 RTL"
gatesyn ref "${ref_options[@]}" --findings in/ref.findings -o in/ref.v "${golden[@]}" > reference.log 2>&1 || {
    cat reference.log
    echo "bypass_equiv: FAIL, no reference"
    exit 1
}
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case|z|stop) ' in/ref.findings | sed 's/^/bypass_equiv: reference finding: /'
fi

# Build the new RTL into a netlist, with its stages as hints
# Both RTLs hold the same clock_gate instances, so the gate cells stay as
# they are on both sides and are compared too.
echo "bypass_equiv: building the new RTL"
begin=$SECONDS
HOLD_EQUIV_THREADS=$threads gatesyn "$tools/hold_equiv_synth.tcl" candidate "${candidate[@]}" > synth.log 2>&1 || {
    tail -20 synth.log
    echo "bypass_equiv: FAIL, the new RTL did not build"
    exit 1
}
cp candidate/net.v in/net.v
cp -r candidate/stages in/stages
echo "bypass_equiv: built in $((SECONDS - begin)) s"

# Write the job
# macro_test_q has no partner in 1.4. Registers are free rather than paired,
# and with s_test_mode at 0 the register reaches no port or macro pin, so
# the job needs no entry for it. Mode replace asks that every power-up of
# the new RTL, macro_test_q at 1 included, acts as some power-up of 1.4.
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
echo "bypass_equiv: running eqcheck, at most $wall s on $threads threads"
begin=$SECONDS
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
tail -25 eqcheck.out
echo "bypass_equiv: eqcheck took $((SECONDS - begin)) s"
case $status in
    0) echo "bypass_equiv: PASS, the new RTL equals release 1.4 with s_scan_en and s_test_mode at 0" ;;
    1) echo "bypass_equiv: FAIL, not equivalent (exit 1)" ;;
    2) echo "bypass_equiv: FAIL, no answer (exit 2), which is not a proof" ;;
    *) echo "bypass_equiv: FAIL, the check could not run (exit $status)" ;;
esac
exit $((status == 0 ? 0 : 1))
