# Steps shared by the RTL against RTL proofs
# The caller sets check (the name its messages start with), work, threads,
# wall, libraries and tools, and the arrays golden and candidate.

# Start in an empty work folder
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
equiv_work_folder() {
    rm -rf "$work"
    mkdir -p "$work/in"
    cd "$work"
    echo "$check: work folder $work"
}

# Compare the ports of both tops
equiv_ports() {
    if ! gatesyn ports --top zblend -o golden_ports.json "${golden[@]}" > ports.log 2>&1 ||
        ! gatesyn ports --top zblend -o candidate_ports.json "${candidate[@]}" >> ports.log 2>&1; then
        cat ports.log
        echo "$check: FAIL, the ports could not be read"
        exit 1
    fi
    python3 - "$check" golden_ports.json candidate_ports.json <<'PORTS'
import json
import sys

def ports(path):
    module = json.load(open(path))["modules"]["zblend"]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}

check = sys.argv[1]
golden, candidate = (ports(path) for path in sys.argv[2:])
if golden != candidate:
    for name in sorted(set(golden) | set(candidate)):
        if golden.get(name) != candidate.get(name):
            print(f"{check}: port {name}: {golden.get(name)} against {candidate.get(name)}")
    sys.exit(f"{check}: FAIL, the ports differ")
print(f"{check}: {len(golden)} ports, the same names, directions and widths")
PORTS
}

# Write the reference from the golden RTL, and set golden_x from its findings
# Usage: equiv_reference message
equiv_reference() {
    local ref_options=(--top zblend -G "COEF_PHASES=${COEF_PHASES:-32}")
    local library
    for library in "${libraries[@]}"; do
        ref_options+=(--lib "$library")
    done
    echo "$check: $1"
    gatesyn ref "${ref_options[@]}" --findings in/ref.findings -o in/ref.v "${golden[@]}" > reference.log 2>&1 || {
        cat reference.log
        echo "$check: FAIL, no reference"
        exit 1
    }
    golden_x=free
    if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
        golden_x=dont_care
        grep -E '^(x|undriven|full_case|parallel_case|z|stop) ' in/ref.findings | sed "s/^/$check: reference finding: /"
    fi
}

# Build the new RTL into a netlist, with its stages as hints
equiv_build() {
    echo "$check: building the new RTL"
    local begin=$SECONDS
    HOLD_EQUIV_THREADS=$threads gatesyn "$tools/hold_equiv_synth.tcl" candidate "${candidate[@]}" > synth.log 2>&1 || {
        tail -20 synth.log
        echo "$check: FAIL, the new RTL did not build"
        exit 1
    }
    cp candidate/net.v in/net.v
    cp -r candidate/stages in/stages
    echo "$check: built in $((SECONDS - begin)) s"
}

# Write the job
equiv_job() {
    local item
    local list=()
    for item in "${libraries[@]}"; do
        list+=("'$item'")
    done
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: 'zblend'"
        echo "verilog_design2_top: 'zblend'"
        echo "liberty_files: [$(IFS=,; echo "${list[*]}")]"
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
}

# Prove it and exit; only exit 0 is a proof
# Usage: equiv_prove message, where message follows PASS
equiv_prove() {
    echo "$check: running eqcheck, at most $wall s on $threads threads"
    local begin=$SECONDS status
    set +e
    eqcheck --config job.yaml > eqcheck.out 2>&1
    status=$?
    set -e
    tail -25 eqcheck.out
    echo "$check: eqcheck took $((SECONDS - begin)) s"
    case $status in
        0) echo "$check: PASS, $1" ;;
        1) echo "$check: FAIL, not equivalent (exit 1)" ;;
        2) echo "$check: FAIL, no answer (exit 2), which is not a proof" ;;
        *) echo "$check: FAIL, the check could not run (exit $status)" ;;
    esac
    exit $((status == 0 ? 0 : 1))
}
