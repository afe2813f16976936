#!/usr/bin/env bash
# Gate-level simulation with poppy
set -euo pipefail

top=$1
file_list=$2
shift 2

# Run four-state from X with the cells' specify blocks off
exec poppy sim -nospecify --threads "${SIM_THREADS:-4}" --top "$top" -f "$file_list" "$@"
