#!/usr/bin/env bash
# Equivalence of two releases' RTL with the clock gates read as enables
set -euo pipefail

# Take the work folder, then the reference RTL, then after -- the new RTL
work=$(realpath -m "$1")
shift
golden_sources=()
while [[ $# -gt 0 && $1 != -- ]]; do
    golden_sources+=("$(realpath "$1")")
    shift
done
shift
candidate_sources=()
for file in "$@"; do
    candidate_sources+=("$(realpath "$file")")
done
if [[ ${#golden_sources[@]} -eq 0 || ${#candidate_sources[@]} -eq 0 ]]; then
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
sha256sum "${golden_sources[@]}" > golden.sha256
sha256sum "${candidate_sources[@]}" > candidate.sha256

# Read every clock gate as an enable, the same way on both sides
# Each clock_gate instance becomes an assignment of enable | test_enable to
# its gated clock net, and each register on that net is clocked by the
# gate's own clock under that enable. A register whose 1.3 load condition
# was narrower than its gate then compares as the same next state, and the
# gates' new or split instances need no partner. The gate cells themselves
# are not compared.
enables() {
    python3 - "$@" <<'ENABLES'
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
folder.mkdir()
total = 0
for source in map(pathlib.Path, sys.argv[2:]):
    text = source.read_text()
    gates = {}

    def port(body, name):
        start = re.search(r"\.%s\s*\(" % name, body)
        if not start:
            sys.exit(f"hold_equiv: {source}: a clock gate without .{name}")
        depth = 1
        index = start.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        return body[start.end():index - 1].strip()

    def gate(match):
        body = match.group(1)
        gated = port(body, "gated_clk")
        gates[re.sub(r"\[.*\]$", "", gated)] = port(body, "clk")
        return f"assign {gated} = ({port(body, 'enable')}) | ({port(body, 'test_enable')});"

    def register(match):
        name = match.group(1)
        clock = gates.get(re.sub(r"\[.*\]$", "", name))
        return f"always_ff @(posedge {clock}) if ({name})" if clock else match.group(0)

    text, count = re.subn(r"clock_gate\s+\w+\s*\((.*?)\);", gate, text, flags=re.S)
    text = re.sub(r"always_ff\s*@\(posedge\s+([\w\[\]\s+*-]+?)\)", register, text)
    for name in gates:
        if re.search(r"posedge\s+%s\b" % name, text):
            sys.exit(f"hold_equiv: {source}: {name} still clocks a register")
    (folder / source.name).write_text(text)
    total += count
print(total)
ENABLES
}
golden_gates=$(enables golden_rtl "${golden_sources[@]}") || exit 1
candidate_gates=$(enables candidate_rtl "${candidate_sources[@]}") || exit 1
if [[ $golden_gates -eq 0 || $candidate_gates -eq 0 ]]; then
    echo "hold_equiv: FAIL, no clock gate found to read as an enable"
    exit 1
fi
golden=()
for file in "${golden_sources[@]}"; do
    golden+=("$work/golden_rtl/$(basename "$file")")
done
candidate=()
for file in "${candidate_sources[@]}"; do
    candidate+=("$work/candidate_rtl/$(basename "$file")")
done
echo "hold_equiv: $golden_gates gates of the reference and $candidate_gates of the new RTL read as enables"

# Compare the ports of both tops
if ! gatesyn ports --top zblend -o golden_ports.json "${golden[@]}" > ports.log 2>&1 ||
    ! gatesyn ports --top zblend -o candidate_ports.json "${candidate[@]}" >> ports.log 2>&1; then
    cat ports.log
    echo "hold_equiv: FAIL, the ports could not be read"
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
