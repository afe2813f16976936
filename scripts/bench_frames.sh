#!/usr/bin/env bash
# Testbench frames at full size
set -uo pipefail

cd "$(dirname "$0")/.."
start=$(date +%s)
set_name=${1:-frames}
out=${FRAMES_OUT:-build/tests/$set_name}
period_ns=0.800
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status

# Name each run and give its plusargs
case $set_name in
    frames)
        runs=("61x2:+test=frame +tiles_x=61 +tiles_y=2"
              "127x2:+test=frame +tiles_x=127 +tiles_y=2"
              "1x255:+test=frame +tiles_x=1 +tiles_y=255")
        figure="cycles from its first pixel to its last"
        ;;
    frame_full)
        runs=("61x135:+test=frame_full")
        figure="FIGURE frame_cycles"
        ;;
    build)
        runs=()
        figure=
        ;;
    frame_max)
        runs=("127x255:+test=frame +tiles_x=127 +tiles_y=255")
        figure="cycles from its first pixel to its last"
        ;;
    gate_row)
        runs=("61x1:+test=frame +tiles_x=61 +tiles_y=1")
        figure="cycles from its first pixel to its last"
        ;;
    *)
        echo "bench_frames: unknown set $set_name (build, frames, frame_full, frame_max or gate_row)"
        exit 1
        ;;
esac
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/zblend.json"))["bench"]["files"]))')

if [[ $set_name == gate_row ]]; then
    # Copy the routed netlist and list it with the cell and macro models
    netlist=${GATE_NETLIST:-build/zblend/views/zblend.v}
    if [[ ! -s $netlist ]]; then
        echo "bench_frames: FAIL (no routed netlist at $netlist)"
        exit 1
    fi
    echo "bench_frames: $(sha256sum "$netlist")"
    cp "$netlist" "$out/zblend.v"
    scripts/cell_models.sh build/tests/cells > /dev/null || exit 1
    cat > "$out/netlist.f" <<LIST
build/tests/cells/cells_R.v
build/tests/cells/cells_L.v
build/tests/cells/cells_SL.v
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_64x28.sv
$out/zblend.v
$bench_files
LIST
    command=("${SIM_NETLIST:-tools/sim_netlist.sh}" zblend_tb "$out/netlist.f")
    echo "bench_frames: simulating the routed netlist with ${command[0]}"
else
    # Build the RTL testbench, unless its sources are those of the last build
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/zblend.json"))["files"]))')
    if [[ -n ${BENCH_RTL_DIR:-} ]]; then
        rtl=$(for file in $rtl; do echo "$BENCH_RTL_DIR/$(basename "$file")"; done)
    fi
    sources="tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv $rtl $bench_files"
    work=${BENCH_WORK:-build/tests/bench_rtl}
    stamp=$(cat $sources scripts/bench_frames.sh | sha256sum)
    if [[ -x $work/obj/bench && $(cat "$work/stamp" 2>/dev/null) == "$stamp" ]]; then
        echo "bench_frames: the testbench in $work is up to date"
    else
        rm -rf "$work"
        mkdir -p "$work"
        echo "bench_frames: verilating the testbench into $work"
        if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module zblend_tb \
            --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
            --Mdir "$work/obj" --prefix Vbench -o bench $sources > "$work/verilate.log" 2>&1; then
            grep -m 10 "%Error" "$work/verilate.log"
            echo "bench_frames: FAIL (Verilator, see $work/verilate.log)"
            exit 1
        fi

        # Compile the testbench's main process at gcc's default optimization
        # Verilator writes it as one function of several megabytes, which takes
        # gcc about seven minutes at -O1 and gains little from it.
        python3 - "$work/obj" <<'PY'
import pathlib
import sys

obj = pathlib.Path(sys.argv[1])
classes = obj / "Vbench_classes.mk"
text = classes.read_text()
for source in sorted(obj.glob("Vbench___024root__*.cpp")):
    if source.stat().st_size < 2_000_000 or "Slow" in source.stem:
        continue
    lines = source.read_text().splitlines(keepends=True)
    head = [line for line in lines if line.startswith("#include")
            or (line[:1].isalpha() and line.rstrip().endswith(");"))]
    kept = []
    moved = []
    body = None
    for line in lines:
        if body is None and line[:1].isalpha() and line.rstrip().endswith("{"):
            body = [line]
        elif body is None:
            kept.append(line)
        else:
            body.append(line)
            if line.startswith("}"):
                (moved if sum(map(len, body)) > 1_000_000 else kept).extend(body)
                body = None
    if moved:
        target = source.with_name(source.stem + "_long.cpp")
        target.write_text("".join(head + moved))
        source.write_text("".join(kept))
        text = text.replace("VM_CLASSES_SLOW += \\\n", f"VM_CLASSES_SLOW += \\\n  {target.stem} \\\n", 1)
        print(f"bench_frames: {target.name} is compiled without optimization")
classes.write_text(text)
PY

        echo "bench_frames: compiling the testbench"
        if ! make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/make.log" 2>&1; then
            grep -m 10 -i "error" "$work/make.log"
            echo "bench_frames: FAIL (compile, see $work/make.log)"
            exit 1
        fi
        echo "$stamp" > "$work/stamp"
        echo "bench_frames: built in $(($(date +%s) - start)) s"
    fi
    command=("$work/obj/bench" +verilator+seed+1)
fi
if [[ $set_name == build ]]; then
    exit 0
fi

# Start every run at once, each with its own log
measure=()
if [[ -x /usr/bin/time ]]; then
    measure=(/usr/bin/time -f "bench_frames: peak memory %M kB")
fi
for run in "${runs[@]}"; do
    name=${run%%:*}
    plusargs=${run#*:}
    echo "bench_frames: started $name ($plusargs)"
    (
        begin=$(date +%s.%N)
        "${measure[@]}" "${command[@]}" $plusargs +period_ns=$period_ns > "$out/$name.log" 2>&1
        status=$?
        echo "$status $(awk "BEGIN {printf \"%.1f\", $(date +%s.%N) - $begin}")" > "$out/$name.status"
    ) &
done
wait

# Judge each run by its exit, BENCH PASS, ERROR lines and its figure
failed=()
for run in "${runs[@]}"; do
    name=${run%%:*}
    log=$out/$name.log
    status=none
    seconds=0
    [[ -s $out/$name.status ]] && read -r status seconds < "$out/$name.status"
    memory=$(sed -n 's/^bench_frames: peak memory \([0-9]*\) kB/\1/p' "$log")
    grep -E "tiles, [0-9]+ windows|first pixel taken|^FIGURE" "$log" | sed "s/^/bench_frames: $name: /"
    echo "bench_frames: $name: ${seconds} s${memory:+, $((memory / 1024)) MB}"
    problems=()
    [[ $status == 0 ]] || problems+=("exit $status")
    grep -q "^BENCH PASS" "$log" || problems+=("no BENCH PASS")
    grep -q "^ERROR" "$log" && problems+=("ERROR lines")
    grep -q "$figure" "$log" || problems+=("no '$figure'")
    if [[ ${#problems[@]} -gt 0 ]]; then
        grep -m 10 "^ERROR" "$log" | sed "s/^/bench_frames: $name: /"
        reasons=$(printf "%s, " "${problems[@]}")
        echo "bench_frames: $name FAIL (${reasons%, }, see $log)"
        failed+=("$name")
    else
        echo "bench_frames: $name PASS"
    fi
done

echo "bench_frames: $set_name took $(($(date +%s) - start)) s, logs in $out"
if [[ ${#failed[@]} -gt 0 ]]; then
    echo "bench_frames: FAIL (${failed[*]})"
    exit 1
fi
echo "bench_frames: PASS"
