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
platform=${FLOW_HOME:?}/platforms/asap7
export TECH_LEF=${TECH_LEF:-$platform/lef/asap7_tech_1x_201209.lef}
export SC_LEFS=${SC_LEFS:-$(echo $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)}
export MACRO_LEFS=${MACRO_LEFS:-$(echo $platform/lef/fakeram7_{64x256,64x28}.lef)}
mkdir -p "$out"

# Write the netlist from the DEF unless one is given
if [[ -z $netlist ]]; then
    netlist=$out/netlist.v
    echo "scan_capture: writing $netlist from $def"
    echo "scan_capture: $(sha256sum "$def")"
    if ! NETLIST_DEF=$def NETLIST_V=$netlist openroad -exit -no_splash -threads 4 \
        scripts/def_to_verilog.tcl > "$out/netlist.log" 2>&1; then
        echo "scan_capture: FAIL (netlist, see $out/netlist.log)"
        exit 1
    fi
fi
if [[ ! -s $netlist ]]; then
    echo "scan_capture: FAIL (no netlist at $netlist)"
    exit 1
fi

# Trace the chains and the clock gates, and write the capture tables
echo "scan_capture: tracing the chains and clock gates of $netlist"
python3 tests/scan_chains.py "$netlist" --header "$out/scan_chains.svh" \
    --capture "$out/scan_capture.svh" > "$out/chains.log"
status=$?
grep -E "clock gates|reaches|capture tables|FAIL" "$out/chains.log"
if [[ $status -ne 0 || ! -s $out/scan_capture.svh ]]; then
    echo "scan_capture: FAIL (chain trace, see $out/chains.log)"
    exit 1
fi
scripts/cell_models.sh build/tests/cells > /dev/null

# Write the patterns that load the motion vector register
if ! python3 tests/capture_bias.py "$netlist" "$out/scan_bias.svh" > "$out/bias.log" 2>&1; then
    cat "$out/bias.log"
    echo "scan_capture: FAIL (biased patterns, see $out/bias.log)"
    exit 1
fi
grep -E "reach|captured in|at 0 and at 1|patterns," "$out/bias.log"
biased=$(sed -n 's/^localparam int BIAS_PATTERNS = \([0-9]*\);/\1/p' "$out/scan_bias.svh")

# Refuse a netlist in which a functional gate's enable is a constant
# The bench takes each enable from the netlist under test, so a tied enable
# would pass its own check.
tied=$(python3 - "$out/scan_capture.svh" <<'PY'
import re
import sys
header = open(sys.argv[1]).read()
names = re.search(r"GATE_NAME \[GATES\] = '\{(.*?)\};", header, re.S).group(1).replace('"', "").split(",")
for index, value in re.findall(r"gate_enable\[(\d+)\] = (1'b[01x]);", header):
    print(f"{names[int(index)].strip()} ENA {value}")
PY
)
if [[ -n $tied ]]; then
    echo "$tied" | sed 's/^/scan_capture: enable tied in the netlist: /'
    echo "scan_capture: FAIL (enables tied in the netlist: $(echo "$tied" | wc -l))"
    exit 1
fi

# Simulate one netlist and keep its log
run() {
    local name=$1 design=$2
    cat > "$out/$name.f" <<LIST
build/tests/cells/cells_R.v
build/tests/cells/cells_L.v
build/tests/cells/cells_SL.v
tests/scan_macros.sv
$design
+incdir+$out
tests/scan_capture.sv
LIST
    echo "scan_capture: simulating the $name netlist"
    "$simulate" scan_capture_tb "$out/$name.f" -G BIASED="$biased" > "$out/$name.log" 2>&1
    local status=$?
    grep -E "^scan_capture: (gates|flops checked|wrong after|unknown bits|test register|the test register|the core reset|witness|no closed|biased patterns with|a biased|PASS|FAIL)" "$out/$name.log"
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
