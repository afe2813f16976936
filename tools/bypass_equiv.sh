#!/usr/bin/env bash
# Equivalence of release 1.4 and the macro bypass in func
set -euo pipefail

# Take the work folder, then the release 1.4 RTL, then after -- the new RTL
work=$(realpath -m "$1")
shift
golden=()
while [[ $# -gt 0 && $1 != -- ]]; do
    golden+=("$(realpath "$1")")
    shift
done
[[ $# -gt 0 ]] && shift
candidate=()
for file in "$@"; do
    candidate+=("$(realpath "$file")")
done
if [[ ${#golden[@]} -eq 0 || ${#candidate[@]} -eq 0 ]]; then
    echo "bypass_equiv: FAIL, give the 1.4 RTL, --, and the new RTL"
    exit 1
fi
threads=${BYPASS_EQUIV_THREADS:-4}
wall=${BYPASS_EQUIV_WALL_S:-600}
libraries=(${SS_LIBS:?} ${MACRO_LIBS:?})
tools=$(realpath "$(dirname "$0")")

source "$tools/equiv_lib.sh"
check=bypass_equiv

equiv_work_folder
sha256sum "${golden[@]}" > golden.sha256
sha256sum "${candidate[@]}" > candidate.sha256
equiv_ports
equiv_reference "writing the reference from the 1.4 RTL"

# Both RTLs hold the same clock_gate instances, so the gate cells stay as
# they are on both sides and are compared too.
equiv_build

# macro_test_q has no partner in 1.4. Registers are free rather than paired,
# and with s_test_mode at 0 the register reaches no port or macro pin, so
# the job needs no entry for it. Mode replace asks that every power-up of
# the new RTL, macro_test_q at 1 included, acts as some power-up of 1.4.
equiv_job
equiv_prove "the new RTL equals release 1.4 with s_scan_en and s_test_mode at 0"
