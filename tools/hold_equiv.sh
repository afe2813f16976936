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

source "$tools/equiv_lib.sh"
check=hold_equiv

equiv_work_folder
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

equiv_ports
equiv_reference "writing the reference"
equiv_build
equiv_job
equiv_prove "the new RTL equals the old with s_scan_en and s_test_mode at 0 and the gates as enables"
