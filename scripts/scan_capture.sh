#!/usr/bin/env bash
# Scan capture simulation through the clock gates of the block
set -uo pipefail

cd "$(dirname "$0")/.."
start=$(date +%s)
build=${BUILD:-build/zblend}
out=${CAPTURE_OUT:-build/tests/scan_capture}
def=${CAPTURE_DEF:-$build/place.def}
netlist=${CAPTURE_NETLIST:-}
simulate=${SIM_NETLIST:-tools/sim_netlist.sh}
source scripts/netlist_setup.sh
mkdir -p "$out"

# Write the netlist from the DEF unless one is given
capture_netlist scan_capture "$def" "$out" || exit 1

# Trace the chains and the clock gates, and write the capture tables
trace_capture scan_capture "$netlist" "$out" "clock gates|reaches|capture tables|FAIL" || exit 1
scripts/cell_models.sh build/tests/cells > /dev/null

# Write the patterns that load the motion vector register and open the rare gates
write_bias scan_capture "$netlist" "$out" "reach|captured in|at 0 and at 1|gate pattern|no lane|patterns," || exit 1

# Refuse a netlist in which a functional gate's enable is a constant
refuse_tied scan_capture "$out/scan_capture.svh" "the netlist" || exit 1

# Simulate one netlist and keep its log
run() {
    local name=$1 design=$2
    file_list "$out/$name.f" tests/scan_macros.sv "$design" "+incdir+$out" tests/scan_capture.sv
    echo "scan_capture: simulating the $name netlist"
    "$simulate" scan_capture_tb "$out/$name.f" -G BIASED="$biased" > "$out/$name.log" 2>&1
    local status=$?
    grep -E "^scan_capture: (gates|flops checked|wrong after|unknown bits|test register|the test register|the core reset|witness|no closed|biased patterns with|rarely opened|a biased|PASS|FAIL)" "$out/$name.log"
    [[ $status -eq 0 ]] && grep -q "^scan_capture: PASS" "$out/$name.log"
}

# Capture on the netlist as built
if run good "$netlist"; then
    good=PASS
else
    good=FAIL
fi
echo "scan_capture: good netlist: $good"

# Tie the enable of a gate that a pattern saw closed, and expect a failure
gate=$(sed -n 's/^scan_capture: witness //p' "$out/good.log" | head -n 1)
stuck=NOT_RUN
if [[ -n $gate ]]; then
    echo "scan_capture: stuck-at 1 on the enable of $gate"
    python3 tests/tie_enable.py "$netlist" "$gate" "$out/stuck.v" || stuck=ERROR
    if [[ $stuck == NOT_RUN ]]; then
        if run stuck "$out/stuck.v"; then
            stuck=PASS
        elif grep -qF "scan_capture: gate $gate: " "$out/stuck.log"; then
            stuck=FAIL
        else
            stuck=ERROR
        fi
    fi
else
    echo "scan_capture: no gate was closed with a flop whose D differed from Q"
fi
echo "scan_capture: stuck-at netlist: $stuck (must be FAIL, with flops of $gate changing)"
echo "scan_capture: $(($(date +%s) - start)) s, logs in $out"

# Pass only when the good netlist passes and the stuck-at copy fails on the tied gate
if [[ $good == PASS && $stuck == FAIL ]]; then
    echo "scan_capture: PASS"
    exit 0
fi
echo "scan_capture: FAIL (good netlist $good, stuck-at netlist $stuck)"
exit 1
