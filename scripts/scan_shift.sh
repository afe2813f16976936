#!/usr/bin/env bash
# Scan shift simulation of the placed block and the pair
set -uo pipefail

cd "$(dirname "$0")/.."
build=${BUILD:-build/zblend}
out=${SCAN_OUT:-build/tests/scan_shift}
def=${SCAN_DEF:-$build/place.def}
netlist=${SCAN_NETLIST:-}
simulate=${SIM_NETLIST:-tools/sim_netlist.sh}
platform=${FLOW_HOME:?}/platforms/asap7
export TECH_LEF=${TECH_LEF:-$platform/lef/asap7_tech_1x_201209.lef}
export SC_LEFS=${SC_LEFS:-$(echo $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)}
export MACRO_LEFS=${MACRO_LEFS:-$(echo $platform/lef/fakeram7_{64x256,64x28}.lef)}
mkdir -p "$out"
failures=()

# Write the netlist from the placed DEF unless one is given
if [[ -z $netlist ]]; then
    netlist=$out/place.v
    echo "scan_shift: writing $netlist from $def"
    echo "scan_shift: $(sha256sum "$def")"
    NETLIST_DEF=$def NETLIST_V=$netlist openroad -exit -no_splash -threads 4 \
        scripts/def_to_verilog.tcl > "$out/netlist.log" 2>&1 || failures+=("netlist")
fi
if [[ ! -s $netlist ]]; then
    echo "scan_shift: FAIL no netlist at $netlist"
    exit 1
fi

# Trace the chains and count their flops
echo "scan_shift: tracing the chains of $netlist"
python3 tests/scan_chains.py "$netlist" --header "$out/scan_chains.svh" | tee "$out/chains.log"
if [[ ${PIPESTATUS[0]} -ne 0 ]]; then
    failures+=("chain trace")
fi
if [[ ! -s $out/scan_chains.svh ]]; then
    echo "scan_shift: FAIL no chain lengths"
    exit 1
fi

# List the sources
scripts/cell_models.sh build/tests/cells
cat > "$out/files.f" <<LIST
build/tests/cells/cells_R.v
build/tests/cells/cells_L.v
build/tests/cells/cells_SL.v
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_64x28.sv
$netlist
rtl/zblend_pair.sv
+incdir+$out
tests/scan_shift.sv
LIST

# Shift through the block, then through two copies joined at the seam
for pair in 0 1; do
    name=$([[ $pair == 1 ]] && echo pair || echo block)
    echo "scan_shift: simulating the $name"
    "$simulate" scan_shift_tb "$out/files.f" -G PAIR=$pair 2>&1 | tee "$out/$name.log"
    status=${PIPESTATUS[0]}
    if [[ $status -ne 0 ]] || ! grep -q "^scan_shift: PASS" "$out/$name.log"; then
        failures+=("$name shift")
    fi
done

if [[ ${#failures[@]} -gt 0 ]]; then
    echo "scan_shift: FAIL (${failures[*]})"
    exit 1
fi
echo "scan_shift: PASS, logs in $out"
