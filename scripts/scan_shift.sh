#!/usr/bin/env bash
# Scan shift simulation of the placed block and the pair
set -uo pipefail

cd "$(dirname "$0")/.."
build=${BUILD:-build/zblend}
out=${SCAN_OUT:-build/tests/scan_shift}
def=${SCAN_DEF:-$build/place.def}
netlist=${SCAN_NETLIST:-}
simulate=${SIM_NETLIST:-tools/sim_netlist.sh}
source scripts/netlist_setup.sh
mkdir -p "$out"
failures=()

# Write the netlist from the placed DEF unless one is given
if [[ -z $netlist ]]; then
    netlist=$out/place.v
    write_netlist scan_shift "$def" "$netlist" "$out/netlist.log" || failures+=("netlist")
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
file_list "$out/files.f" tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv "$netlist" \
    rtl/zblend_pair.sv "+incdir+$out" tests/scan_shift.sv

# Shift through the block, then through two copies joined at the seam
for pair in 0 1; do
    name=$([[ $pair == 1 ]] && echo pair || echo block)
    echo "scan_shift: simulating the $name"
    run_bench scan_shift scan_shift_tb "$out/files.f" "$out/$name.log" -G PAIR=$pair || failures+=("$name shift")
done

if [[ ${#failures[@]} -gt 0 ]]; then
    echo "scan_shift: FAIL (${failures[*]})"
    exit 1
fi
echo "scan_shift: PASS, logs in $out"
