#!/usr/bin/env bash
# Cell models for every threshold voltage
set -euo pipefail

out=$1
models=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Copy the RVT models under the LVT and SLVT suffixes
# The kit has Verilog models for RVT alone, and the other flavors share their
# function. The primitives stay in the RVT copy, since each may be defined once.
for flavor in R L SL; do
    target=$out/cells_$flavor.v
    if [[ -s $target ]]; then
        continue
    fi
    for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
        if [[ $flavor == R ]]; then
            cat "$file"
        else
            python3 - "$file" "$flavor" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"^primitive .*?^endprimitive\s*", "", text, flags=re.S | re.M)
print(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + sys.argv[2]))
PY
        fi
    done > "$target.new"
    mv "$target.new" "$target"
done
echo "cell_models: $out/cells_{R,L,SL}.v"
