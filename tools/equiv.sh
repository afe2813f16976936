#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
top=$4
shift 4
rtl=()
for file in "$@"; do
    rtl+=("$(realpath "$file")")
done
clocks=(${EQUIV_CLOCKS:?})
constants=(${EQUIV_CONSTANTS:-})
removed_outputs=(${EQUIV_REMOVED_OUTPUTS:-})
parameters=(${EQUIV_PARAMETERS:-})
libraries=(${SS_LIBS:?} ${MACRO_LIBS:-})

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"
echo "equiv: $top in $work"
echo "equiv: $(sha256sum "$netlist")"

# Write the reference from the RTL
ref_options=(--top "$top")
for parameter in "${parameters[@]}"; do
    ref_options+=(-G "$parameter")
done
for library in "${libraries[@]}"; do
    ref_options+=(--lib "$library")
done
for port in "${removed_outputs[@]}"; do
    ref_options+=(--remove-port "$port")
done
echo "equiv: writing the reference"
gatesyn ref "${ref_options[@]}" --findings in/ref.findings -o in/ref.v "${rtl[@]}" > reference.log 2>&1 || {
    cat reference.log
    echo "equiv: FAIL, no reference"
    exit 1
}

# Let an x of the reference take any value where the RTL leaves one open
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case|z|stop) ' in/ref.findings | sed 's/^/equiv: reference finding: /'
fi

# Copy the netlist without the outputs that the reference lacks
python3 - "$netlist" in/net.v "${removed_outputs[@]}" <<'PY'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header, semicolon, body = text.partition(";")
names = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]
header = header[:header.index("(") + 1] + ",\n    ".join(name for name in names if name not in ports) + ")"
for port in ports:
    pattern = r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port)
    body, count = re.subn(pattern, r"\1wire\2", body, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: output {port} not found in {source}")
open(target, "w").write(header + semicolon + body)
PY
cp -r "$stages" in/stages
echo "equiv: netlist copy without: ${removed_outputs[*]:-nothing}"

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
hold=()
for constant in "${constants[@]}"; do
    hold+=("${constant%%=*}: ${constant#*=}")
done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quote "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quote "${clocks[@]}")"
    if [[ ${#clocks[@]} -gt 1 ]]; then
        echo "control_rule: off"
    fi
    if [[ ${#hold[@]} -gt 0 ]]; then
        (IFS=,; echo "constants: {${hold[*]}}")
    fi
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: ${EQUIV_THREADS:-8}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-600}"
} > job.yaml

# Prove it; only exit 0 is a proof
echo "equiv: running eqcheck, at most ${EQUIV_WALL_S:-600} s"
set +e
eqcheck --config job.yaml 2>&1 | tee eqcheck.out
status=${PIPESTATUS[0]}
set -e
case $status in
    0) echo "equiv: PASS, $top netlist equals the RTL" ;;
    1) echo "equiv: FAIL, not equivalent (exit 1)" ;;
    2) echo "equiv: FAIL, no answer within the budget (exit 2)" ;;
    *) echo "equiv: FAIL, the check could not run (exit $status)" ;;
esac
exit $((status == 0 ? 0 : 1))
