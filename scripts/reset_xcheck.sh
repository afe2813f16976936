#!/usr/bin/env bash
# Reset X check of the synthesized and placed netlists
set -uo pipefail

cd "$(dirname "$0")/.."
build=${BUILD:-build/zblend}
out=${RESET_OUT:-build/tests/reset_xcheck}
synth=${RESET_SYNTH:-$build/synth.v}
placed=${RESET_PLACED:-}
def=${RESET_DEF:-$build/place.def}
simulate=${SIM_NETLIST:-tools/sim_netlist.sh}
source scripts/netlist_setup.sh
mkdir -p "$out"
failures=()

# Write the placed netlist from its DEF unless one is given
if [[ -z $placed ]]; then
    placed=$out/place.v
    write_netlist reset_xcheck "$def" "$placed" "$out/netlist.log" || failures+=("placed netlist")
fi
scripts/cell_models.sh build/tests/cells

# Simulate each netlist from X
for stage in synth place; do
    netlist=$([[ $stage == synth ]] && echo "$synth" || echo "$placed")
    if [[ ! -s $netlist ]]; then
        echo "reset_xcheck: FAIL no $stage netlist at $netlist"
        failures+=("$stage")
        continue
    fi
    file_list "$out/$stage.f" tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv "$netlist" \
        tests/reset_xcheck.sv
    echo "reset_xcheck: simulating $netlist"
    echo "reset_xcheck: $(sha256sum "$netlist")"
    run_bench reset_xcheck reset_xcheck_tb "$out/$stage.f" "$out/$stage.log" || failures+=("$stage")
done

if [[ ${#failures[@]} -gt 0 ]]; then
    echo "reset_xcheck: FAIL (${failures[*]})"
    exit 1
fi
echo "reset_xcheck: PASS, logs in $out"
