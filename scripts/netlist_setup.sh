# Set-up for the netlist simulations

# Point the DEF reader at the kit's LEFs
platform=${FLOW_HOME:?}/platforms/asap7
export TECH_LEF=${TECH_LEF:-$platform/lef/asap7_tech_1x_201209.lef}
export SC_LEFS=${SC_LEFS:-$(echo $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)}
export MACRO_LEFS=${MACRO_LEFS:-$(echo $platform/lef/fakeram7_{64x256,64x28}.lef)}

# Write a netlist from a DEF, naming the DEF by its hash
# Usage: write_netlist test def netlist log
write_netlist() {
    local test=$1 def=$2 netlist=$3 log=$4
    echo "$test: writing $netlist from $def"
    echo "$test: $(sha256sum "$def")"
    NETLIST_DEF=$def NETLIST_V=$netlist openroad -exit -no_splash -threads 4 \
        scripts/def_to_verilog.tcl > "$log" 2>&1
}

# Write the netlist from the DEF unless one is given, and fail without one
# Usage: capture_netlist test def out, which sets netlist when it is empty
capture_netlist() {
    local test=$1 def=$2 out=$3
    if [[ -z $netlist ]]; then
        netlist=$out/netlist.v
        if ! write_netlist "$test" "$def" "$netlist" "$out/netlist.log"; then
            echo "$test: FAIL (netlist, see $out/netlist.log)"
            return 1
        fi
    fi
    if [[ ! -s $netlist ]]; then
        echo "$test: FAIL (no netlist at $netlist)"
        return 1
    fi
}

# Write a file list: the cell models, then the given files
# Usage: file_list list file...
file_list() {
    local list=$1
    shift
    printf '%s\n' build/tests/cells/cells_{R,L,SL}.v "$@" > "$list"
}

# Simulate a bench, printing its log as it runs
# Usage: run_bench test top list log [option...], which fails unless the
# simulator exits 0 and the log has the bench's PASS line
run_bench() {
    local test=$1 top=$2 list=$3 log=$4
    shift 4
    "$simulate" "$top" "$list" "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [[ $status -eq 0 ]] && grep -q "^$test: PASS" "$log"
}

# Trace the chains and the clock gates, and write the capture tables
# Usage: trace_capture test netlist out pattern, where pattern picks the
# lines of the trace to print
trace_capture() {
    local test=$1 netlist=$2 out=$3 pattern=$4
    echo "$test: tracing the chains and clock gates of $netlist"
    python3 tests/scan_chains.py "$netlist" --header "$out/scan_chains.svh" \
        --capture "$out/scan_capture.svh" > "$out/chains.log"
    local status=$?
    grep -E "$pattern" "$out/chains.log"
    if [[ $status -ne 0 || ! -s $out/scan_capture.svh ]]; then
        echo "$test: FAIL (chain trace, see $out/chains.log)"
        return 1
    fi
}

# Write the patterns that load the motion vector register and open the rare
# gates, and set biased to their count
# Usage: write_bias test netlist out pattern [option...]
write_bias() {
    local test=$1 netlist=$2 out=$3 pattern=$4
    shift 4
    if ! python3 tests/capture_bias.py "$netlist" "$out/scan_bias.svh" "$@" > "$out/bias.log" 2>&1; then
        cat "$out/bias.log"
        echo "$test: FAIL (biased patterns, see $out/bias.log)"
        return 1
    fi
    grep -E "$pattern" "$out/bias.log"
    biased=$(sed -n 's/^localparam int BIAS_PATTERNS = \([0-9]*\);/\1/p' "$out/scan_bias.svh")
}

# Refuse a netlist in which a functional gate's enable is a constant
# The bench takes each enable from the netlist under test, so a tied enable
# would pass its own check and hide that gate from every fault.
# Usage: refuse_tied test header netlist, where netlist names it in the message
refuse_tied() {
    local test=$1 header=$2 netlist=$3 tied status
    tied=$(python3 - "$header" <<'PY'
import re
import sys
header = open(sys.argv[1]).read()
names = re.search(r"GATE_NAME \[GATES\] = '\{(.*?)\};", header, re.S).group(1).replace('"', "").split(",")
for index, value in re.findall(r"gate_enable\[(\d+)\] = (1'b[01x]);", header):
    print(f"{names[int(index)].strip()} ENA {value}")
PY
)
    status=$?

    # Fail when the header could not be read, rather than find no tie
    if [[ $status -ne 0 ]]; then
        echo "$test: FAIL (tied-enable check could not read $header, exit $status)"
        return 1
    fi
    if [[ -n $tied ]]; then
        echo "$tied" | sed "s/^/$test: enable tied in the netlist: /"
        echo "$test: FAIL (enables tied in $netlist: $(echo "$tied" | wc -l))"
        return 1
    fi
}
