#!/usr/bin/env bash
# Stuck-at faults in scan capture, on the clock gate enables and at the macro bypass
set -uo pipefail

cd "$(dirname "$0")/.."
start=$(date +%s)
build=${BUILD:-build/zblend}
out=${FAULTS_OUT:-build/tests/scan_capture_faults}
def=${CAPTURE_DEF:-$build/place.def}
netlist=${CAPTURE_NETLIST:-}
simulator=${SIM_NETLIST:-tools/sim_netlist.sh}
jobs=${FAULT_JOBS:-4}
macro_patterns=${MACRO_PATTERNS:-128}
source scripts/netlist_setup.sh

# Run each simulation on one thread, since several run side by side
export SIM_THREADS=${SIM_THREADS:-1}
rm -rf "$out/faults"
mkdir -p "$out/faults"

# Write the netlist from the DEF unless one is given
capture_netlist scan_capture_faults "$def" "$out" || exit 1

# Trace the chains and the clock gates, and write the capture tables
trace_capture scan_capture_faults "$netlist" "$out" "clock gates|capture tables|FAIL" || exit 1
scripts/cell_models.sh build/tests/cells > /dev/null

# Write the patterns that load the motion vector register and open the
# clk gates that random fills seldom open
# BIAS_CONE=random leaves their cone as the random fill drew it, which shows
# what the overwrite gains.
bias_options=()
if [[ ${BIAS_CONE:-} == random ]]; then
    bias_options=(--random-cone)
    echo "scan_capture_faults: BIAS_CONE=random, the biased patterns keep their random fill"
fi
write_bias scan_capture_faults "$netlist" "$out" "reach|captured in|the same in|at 0 and at 1|rarely open|open in no|gate pattern|no lane|patterns," \
    "${bias_options[@]}" || exit 1

# Refuse a netlist in which a functional gate's enable is a constant
refuse_tied scan_capture_faults "$out/scan_capture.svh" "the good netlist" || exit 1

# Simulate one netlist, writing its unloaded bits beside its log
# A run counts as complete when the bench reached its verdict and wrote a
# line for each capture, one more than the patterns, whatever the verdict.
simulate() {
    local name=$1 design=$2 patterns=${3:-8} extra=${4:-0}
    file_list "$name.f" tests/scan_macros.sv "$design" "+incdir+$out" tests/scan_capture.sv
    "$simulator" scan_capture_tb "$name.f" -G PATTERNS="$patterns" -G BIASED="$extra" "+unload=$name.unload" \
        > "$name.log" 2>&1
    local status=$?
    if ! grep -qE "^scan_capture: (PASS|FAIL)" "$name.log" || [[ ! -s $name.unload ]] ||
        [[ $(wc -l < "$name.unload") -ne $((patterns + extra + 1)) ]]; then
        echo ERROR > "$name.status"
    elif [[ $status -eq 0 ]] && grep -q "^scan_capture: PASS" "$name.log"; then
        echo PASS > "$name.status"
    else
        echo FAIL > "$name.status"
    fi
}

# Simulate the netlist as built
echo "scan_capture_faults: simulating the good netlist with 8 patterns and $biased biased"
simulate "$out/good" "$netlist" 8 "$biased"
grep -E "^scan_capture: (flops checked|wrong after|unknown bits|biased patterns with|rarely opened|PASS|FAIL)" "$out/good.log"
good=$(cat "$out/good.status")
echo "scan_capture_faults: good netlist: $good"
if [[ $good != PASS ]]; then
    echo "scan_capture_faults: FAIL (good netlist $good, see $out/good.log)"
    exit 1
fi

# Tie one enable, simulate the copy and drop it
inject() {
    local index=$1 gate=$2 value=$3
    local name=$out/faults/$index.sa$value
    if ! python3 tests/tie_enable.py "$netlist" "$gate" "$name.v" --value "$value" > "$name.tie.log"; then
        echo ERROR > "$name.status"
    else
        simulate "$name" "$name.v" 8 "$biased"
        rm -f "$name.v"
    fi
    case $(cat "$name.status") in
        ERROR) echo "scan_capture_faults: $gate stuck-at $value: did not run (see $name.log)" ;;
        *) echo "scan_capture_faults: $gate stuck-at $value: simulated, bench check $(cat "$name.status")" ;;
    esac
}

# Count a started job, and wait for one to end once jobs are running
throttle() {
    running=$((running + 1))
    if [[ $running -ge $jobs ]]; then
        wait -n
        running=$((running - 1))
    fi
}

# Simulate both faults of every functional gate, a few at a time
sed -n 's/^scan_capture: enable of \([^:]*\):.*/\1/p' "$out/good.log" > "$out/gates.txt"
count=$(wc -l < "$out/gates.txt")
echo "scan_capture_faults: $count clock gates, $((2 * count)) faults, $jobs simulations at a time"
running=0
index=0
while read -r gate; do
    for value in 0 1; do
        inject "$index" "$gate" "$value" &
        throttle
    done
    index=$((index + 1))
done < "$out/gates.txt"
wait

# Print the test word keys from the package, for the macro faults
printf '%s\n' rtl/zblend_pkg.sv tests/macro_keys.sv > "$out/keys.f"
"$simulator" macro_keys "$out/keys.f" > "$out/keys.txt" 2>&1
if [[ $(grep -c "^macro_keys: " "$out/keys.txt") -ne 10 ]]; then
    echo "scan_capture_faults: FAIL (no test word keys, see $out/keys.txt)"
    exit 1
fi

# Plant one macro fault, check the copy against the good netlist,
# simulate it and drop it
plant() {
    local index=$1 fault=$2 value=$3
    shift 3
    local name=$out/macro_faults/$index.sa$value
    if ! python3 tests/plant_fault.py "$netlist" "$name.v" --value "$value" "$@" --keys "$out/keys.txt" \
            > "$name.plant.log" 2>&1; then
        echo ERROR > "$name.status"
    elif ! python3 tests/check_planting.py "$netlist" "$name.v" --value "$value" "$@" --keys "$out/keys.txt" \
            > "$name.check.log" 2>&1; then
        echo INEXACT > "$name.status"
    else
        simulate "$name" "$name.v" "$macro_patterns" "$biased"
    fi
    rm -f "$name.v"
    case $(cat "$name.status") in
        ERROR) echo "scan_capture_faults: $fault stuck-at $value: did not run (see $name.plant.log, $name.log)" ;;
        INEXACT) echo "scan_capture_faults: $fault stuck-at $value: planted copy not exact (see $name.check.log)" ;;
        *) echo "scan_capture_faults: $fault stuck-at $value: planted copy exact, simulated, bench check $(cat "$name.status")" ;;
    esac
}

# Simulate the good netlist again with more patterns for the macro faults
# A read bit reaches a flop only where the crossbar or the vector register
# takes that bit's sample from the selected macro. Few random patterns do so
# for the vector register, so the biased patterns follow.
rm -rf "$out/macro_faults"
mkdir -p "$out/macro_faults"
echo "scan_capture_faults: simulating the good netlist with $macro_patterns patterns and $biased biased"
simulate "$out/macro_faults/good" "$netlist" "$macro_patterns" "$biased"
grep -E "^scan_capture: (flops checked|wrong after|unknown bits|biased patterns with|PASS|FAIL)" \
    "$out/macro_faults/good.log"
if [[ $(cat "$out/macro_faults/good.status") != PASS ]]; then
    echo "scan_capture_faults: FAIL (good netlist with $macro_patterns patterns, see $out/macro_faults/good.log)"
    exit 1
fi

# Check a copy planted at the wrong bit against the first read-bit site
# The check must refuse it, or it would pass any planting.
read -r wrong_fault _option wrong_macro wrong_bit <<< "$(grep -vE "^(#|$)" tests/macro_faults.txt | grep -m 1 -- "--read-bit")"
wrong=$out/macro_faults/wrong_bit
planting_check=NOT_RUN
if python3 tests/plant_fault.py "$netlist" "$wrong.v" --value 0 --read-bit "$wrong_macro" $((wrong_bit + 1)) \
        --keys "$out/keys.txt" > "$wrong.plant.log" 2>&1; then
    if python3 tests/check_planting.py "$netlist" "$wrong.v" --value 0 --read-bit "$wrong_macro" "$wrong_bit" \
            --keys "$out/keys.txt" > "$wrong.check.log" 2>&1; then
        planting_check=PASS
    else
        planting_check=FAIL
    fi
fi
rm -f "$wrong.v"
echo "scan_capture_faults: $wrong_fault planted at bit $((wrong_bit + 1)) and checked as bit $wrong_bit:" \
    "$planting_check (must be FAIL, see $wrong.check.log)"
if [[ $planting_check != FAIL ]]; then
    echo "scan_capture_faults: FAIL (the planting check did not refuse a copy planted at the wrong bit)"
    exit 1
fi

grep -vE "^(#|$)" tests/macro_faults.txt > "$out/macro_faults.txt"
count=$(wc -l < "$out/macro_faults.txt")
echo "scan_capture_faults: $count macro sites, $((2 * count)) faults, $jobs simulations at a time"
running=0
index=0
while read -r fault options; do
    for value in 0 1; do
        plant "$index" "$fault" "$value" $options &
        throttle
    done
    index=$((index + 1))
done < "$out/macro_faults.txt"
wait

# Compare each fault's unload with the good one and write the table
python3 - "$out" "$netlist" "$macro_patterns" "$biased" <<'PY'
import re
import sys

sys.path.insert(0, "tests")
from scan_chains import OUTPUT_PINS, clock_path, read_netlist, through
from plant_fault import Netlist

out, netlist, macro_patterns, biased = sys.argv[1:5]
ACTIVITY = re.compile(r"^scan_capture: enable of ([^:]+): (\d+) flops, open (\d+), open and moving (\d+) "
                      r"\((\d+) flops\), closed (\d+), closed and moving (\d+) \((\d+) flops\)")


def unload(path):
    return [line.rstrip("\n") for line in open(path)]


def table(header, name):
    match = re.search(rf"localparam \w+ {name} \[\w+\] = '\{{(.*?)\}};", header, re.S)
    return [item.strip().strip('"') for item in match.group(1).split(",")]


def differing(good, faulty):
    """Flops whose unloaded bit differs from the good run, and bits unknown in the fault run alone"""
    flops = set()
    patterns = set()
    unknown = 0
    for pattern, (good_line, faulty_line) in enumerate(zip(good, faulty)):
        for flop, (expected, seen) in enumerate(zip(good_line, faulty_line)):
            if seen not in "01":
                unknown += 1
            elif seen != expected:
                flops.add(flop)
                patterns.add(pattern)
    return flops, unknown, patterns


def holds_own_state(instances, drivers, flop, levels=4):
    """Whether the flop's D depends on its own output within a few logic cells

    Buffers and inverters count as no level, since the router's hold and
    repair buffers would otherwise hide a hold mux.
    """
    own = {instances[flop][1].get("QN"), instances[flop][1].get("Q")} - {None}
    pending = [(instances[flop][1].get("D", ""), 0)]
    reached = {}
    while pending:
        net, level = pending.pop()
        if net in own:
            return True
        if net not in drivers or reached.get(net, levels + 1) <= level:
            continue
        reached[net] = level
        cell, pins = instances[drivers[net][0]]
        if re.match(r"(SDF|DFF|ASYNC|ICG)", cell):
            continue
        step = 0 if through(cell) is not None else 1
        if level + step > levels:
            continue
        pending += [(value, level + step) for pin, value in pins.items() if pin not in OUTPUT_PINS]
    return False


# Read the good run's activity and unload
activity = {}
for line in open(f"{out}/good.log"):
    match = ACTIVITY.match(line)
    if match:
        name, *numbers = match.groups()
        keys = ("flops", "open", "open_moving", "open_flops", "closed", "closed_moving", "closed_flops")
        activity[name] = dict(zip(keys, map(int, numbers)))
gates = [line.strip() for line in open(f"{out}/gates.txt") if line.strip()]
good = unload(f"{out}/good.unload")

# Map each unloaded bit to the gate of its flop
header = open(f"{out}/scan_capture.svh").read()
gate_names = table(header, "GATE_NAME")
flop_gates = [gate_names[int(index)] if int(index) >= 0 else "" for index in table(header, "FLOP_GATE")]

# Find the groups whose D feeds back from their own Q
instances, drivers, _loads, _outputs = read_netlist(netlist)
holding = {gate: 0 for gate in gates}
for name, (cell, _pins) in instances.items():
    if cell.startswith("SDF"):
        gate = clock_path(instances, drivers, name)[1]
        if gate in holding and holds_own_state(instances, drivers, name):
            holding[gate] += 1

# Judge each fault
rows = []
errors = []
undetected = []
test_faults = []
outside = []
detected = {0: 0, 1: 0}
for index, gate in enumerate(gates):
    good_run = activity[gate]
    row = {"gate": gate, **good_run, "hold": holding[gate]}
    for value in (0, 1):
        name = f"{out}/faults/{index}.sa{value}"
        try:
            status = open(f"{name}.status").read().strip()
            faulty = unload(f"{name}.unload")
        except OSError:
            status = "ERROR"
        if status != "ERROR" and [len(line) for line in faulty] != [len(line) for line in good]:
            status = "ERROR"
        if status == "ERROR":
            errors.append(f"{gate} stuck-at {value} (see {name}.log)")
            row[value] = "error"
            continue
        flops, unknown, _patterns = differing(good, faulty)
        members = sum(1 for flop in flops if flop_gates[flop] == gate)
        row[value] = f"yes ({len(flops)}, group {members})" if flops else "no"
        if unknown:
            row[value] += f", {unknown} x"
        if flops:
            detected[value] += 1
            if members == 0:
                outside.append(f"{gate} stuck-at {value}")
            continue

        # Give the reason that the good run's activity suggests
        if value == 0:
            if good_run["open"] == 0:
                reason = "never open in the patterns"
            elif good_run["open_moving"] == 0:
                reason = "open only with D equal to Q, so the load changes nothing"
            else:
                reason = f"open with D different from Q in {good_run['open_moving']} patterns, yet not seen"
                test_faults.append(f"{gate} stuck-at 0: {reason}")
        else:
            if good_run["closed"] == 0:
                reason = "never closed in the patterns"
            elif good_run["closed_moving"] > 0:
                reason = f"closed with D different from Q in {good_run['closed_moving']} patterns, yet not seen"
            elif holding[gate] == good_run["flops"]:
                reason = ("closed only with D equal to Q, since every flop holds by its own "
                          "load condition, so stuck-at-1 is redundant")
            else:
                reason = (f"closed only with D equal to Q, but {good_run['flops'] - holding[gate]} "
                          f"of {good_run['flops']} flops have no path from Q to D")
        undetected.append(f"{gate} stuck-at {value}: {reason}")
    rows.append(row)

# Write the table and the summary
columns = ("gate", "flops", "hold", "open", "moving", "closed", "moving", "stuck-at 0", "stuck-at 1")
lines = [(row["gate"], row["flops"], row["hold"], row["open"], row["open_moving"], row["closed"],
          row["closed_moving"], row[0], row[1]) for row in rows]
widths = [max(len(str(item)) for item in column) for column in zip(columns, *lines)]
text = []
text.append(f"Stuck-at faults on the clock gate enables, 8 random and {biased} biased capture patterns "
            f"and one under core reset")
text.append(f"netlist {netlist}")
text.append("")
text.append("hold: flops whose D depends on their own Q through at most 4 logic cells")
text.append("open, closed: patterns with the gate open or closed in the good run")
text.append("moving: of those, patterns with a flop of the group whose D differs from Q")
text.append("stuck-at 0 and 1: detected, with the flops whose unloaded bit differs from the good run,")
text.append("  all of them and those behind the gate itself, and the bits known in the good run alone")
text.append("")
for line in [columns, *lines]:
    text.append("  ".join(str(item).ljust(width) for item, width in zip(line, widths)).rstrip())
text.append("")
unknown_good = sum(len(line) - line.count('0') - line.count('1') for line in good)
text.append(f"bits unknown in the good run's unload: {unknown_good}")
text.append(f"stuck-at 0 detected: {detected[0]} of {len(gates)}")
text.append(f"stuck-at 1 detected: {detected[1]} of {len(gates)}")
text.append(f"detected in all: {detected[0] + detected[1]} of {2 * len(gates)}")
text.append(f"detected only by flops behind other gates: {len(outside)}")
text += [f"  {fault}" for fault in outside]
text.append(f"undetected: {len(undetected)}")
text += [f"  {fault}" for fault in undetected]
if test_faults:
    text.append(f"stuck-at 0 faults missed on a gate that opened with D different from Q: {len(test_faults)}")
    text += [f"  {fault}" for fault in test_faults]
def read_activity(path):
    found = {}
    for line in open(path):
        match = ACTIVITY.match(line)
        if match:
            name, *numbers = match.groups()
            found[name] = dict(zip(("flops", "open"), map(int, numbers[:2])))
    return found


def reached_flops(cells, start):
    """Flops whose D lies in the logic after a net, up to the next flops or macros"""
    _reached, ends = cells.forward([start], re.compile(r"(SDF|DFF|ICG|fakeram|ASYNC)"))
    return {name for name, pin, _index in ends if pin == "D" and re.match(r"(SDF|DFF)", cells.instances[name][0])}


def site_net(cells, options):
    """The net where a planted macro fault starts"""
    words = options.split()
    if words[0] == "--read-bit":
        return cells.bus(words[1], "rd_out", int(words[2]))
    if words[0] == "--macro-pin":
        return cells.root(cells.bus(words[1], words[2], int(words[3])))[0]
    flop = [name for name in cells.instances if name == words[1] or name.startswith(words[1] + "$")][0]
    return cells.instances[flop][1]["QN"]


# Judge each macro fault
# An unseen fault is given the gates of the flops that its site reaches, and
# how often the good run opened them.
cells = Netlist(netlist)
macro_activity = read_activity(f"{out}/macro_faults/good.log")
text.append("")
text.append(f"Stuck-at faults at the macro bypass, planted by tests/plant_fault.py and checked by "
            f"tests/check_planting.py, {macro_patterns} random and {biased} biased capture patterns "
            f"and one under core reset")
text.append("")
macro_good = unload(f"{out}/macro_faults/good.unload")
unknown_macro_good = sum(len(line) - line.count('0') - line.count('1') for line in macro_good)
text.append(f"bits unknown in the good run's unload: {unknown_macro_good}")
text.append("")
macro_rows = []
macro_seen = {0: 0, 1: 0}
macro_unseen = []
sites = [line.split(None, 1) for line in open(f"{out}/macro_faults.txt") if line.strip()]
for index, (fault, options) in enumerate(sites):
    row = [fault, options.split()[0].lstrip("-")]
    for value in (0, 1):
        name = f"{out}/macro_faults/{index}.sa{value}"
        try:
            status = open(f"{name}.status").read().strip()
            faulty = unload(f"{name}.unload") if status != "INEXACT" else []
        except OSError:
            status = "ERROR"
        if status == "INEXACT":
            errors.append(f"{fault} stuck-at {value}: planted copy not exact (see {name}.check.log)")
            row.append("not exact")
            continue
        if status != "ERROR" and [len(line) for line in faulty] != [len(line) for line in macro_good]:
            status = "ERROR"
        if status == "ERROR":
            errors.append(f"{fault} stuck-at {value} (see {name}.plant.log, {name}.log)")
            row.append("error")
            continue
        flops, unknown, patterns = differing(macro_good, faulty)
        random_count = sum(1 for pattern in patterns if pattern < int(macro_patterns))
        biased_count = sum(1 for pattern in patterns
                           if int(macro_patterns) <= pattern < int(macro_patterns) + int(biased))
        cell = (f"yes ({len(flops)} {'flop' if len(flops) == 1 else 'flops'}, patterns {random_count} random, "
                f"{biased_count} biased)" if flops else "no")
        if unknown:
            cell += f", {unknown} x"
        row.append(cell)
        if flops:
            macro_seen[value] += 1
        else:
            reached = reached_flops(cells, site_net(cells, options))
            groups = {}
            for flop in reached:
                gate = clock_path(cells.instances, cells.drivers, flop)[1] or "no gate"
                groups[gate] = groups.get(gate, 0) + 1
            behind = ", ".join(
                f"{count} {'flop' if count == 1 else 'flops'} behind {gate}"
                + (f" (open in {macro_activity[gate]['open']} of {int(macro_patterns) + int(biased) + 1} captures)"
                   if gate in macro_activity else "")
                for gate, count in sorted(groups.items()))
            macro_unseen.append(f"{fault} stuck-at {value}: no capture carried a difference to a flop; "
                                f"its site feeds {behind or 'no flop'}")
    macro_rows.append(row)
columns = ("fault", "site", "stuck-at 0", "stuck-at 1")
widths = [max(len(str(item)) for item in column) for column in zip(columns, *macro_rows)]
for line in [columns, *macro_rows]:
    text.append("  ".join(str(item).ljust(width) for item, width in zip(line, widths)).rstrip())
text.append("")
text.append(f"macro faults seen: stuck-at 0 {macro_seen[0]} of {len(sites)}, "
            f"stuck-at 1 {macro_seen[1]} of {len(sites)}")
text.append(f"macro faults not seen: {len(macro_unseen)}")
text += [f"  {fault}" for fault in macro_unseen]
if unknown_good or unknown_macro_good:
    text.append(f"the good runs' unloads have {unknown_good + unknown_macro_good} unknown bits, "
                f"which no comparison can judge")
if errors:
    text.append(f"simulations that did not run: {len(errors)}")
    text += [f"  {fault}" for fault in errors]

with open(f"{out}/summary.txt", "w") as summary:
    summary.write("\n".join(text) + "\n")
print("\n".join(text))
sys.exit(1 if errors or test_faults or macro_unseen or unknown_good or unknown_macro_good else 0)
PY
status=$?
echo "scan_capture_faults: $(($(date +%s) - start)) s, table in $out/summary.txt"

# Fail when a fault could not be judged or was planted inexactly, the good
# unload has an unknown bit, the test missed a gate's stuck-at 0 that it
# exercised, or a macro fault stayed unseen
if [[ $status -ne 0 ]]; then
    echo "scan_capture_faults: FAIL"
    exit 1
fi
echo "scan_capture_faults: PASS"
