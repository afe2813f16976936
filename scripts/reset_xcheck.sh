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
platform=${FLOW_HOME:?}/platforms/asap7
export TECH_LEF=${TECH_LEF:-$platform/lef/asap7_tech_1x_201209.lef}
export SC_LEFS=${SC_LEFS:-$(echo $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)}
export MACRO_LEFS=${MACRO_LEFS:-$(echo $platform/lef/fakeram7_{64x256,64x28}.lef)}
mkdir -p "$out"
failures=()

# Write the placed netlist from its DEF unless one is given
if [[ -z $placed ]]; then
    placed=$out/place.v
    echo "reset_xcheck: writing $placed from $def"
    echo "reset_xcheck: $(sha256sum "$def")"
    NETLIST_DEF=$def NETLIST_V=$placed openroad -exit -no_splash -threads 4 \
        scripts/def_to_verilog.tcl > "$out/netlist.log" 2>&1 || failures+=("placed netlist")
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
    cat > "$out/$stage.f" <<LIST
build/tests/cells/cells_R.v
build/tests/cells/cells_L.v
build/tests/cells/cells_SL.v
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_64x28.sv
$netlist
tests/reset_xcheck.sv
LIST
    echo "reset_xcheck: simulating $netlist"
    echo "reset_xcheck: $(sha256sum "$netlist")"
    "$simulate" reset_xcheck_tb "$out/$stage.f" 2>&1 | tee "$out/$stage.log"
    status=${PIPESTATUS[0]}
    if [[ $status -ne 0 ]] || ! grep -q "^reset_xcheck: PASS" "$out/$stage.log"; then
        failures+=("$stage")
    fi
done

if [[ ${#failures[@]} -gt 0 ]]; then
    echo "reset_xcheck: FAIL (${failures[*]})"
    exit 1
fi
echo "reset_xcheck: PASS, logs in $out"
