#!/usr/bin/env bash
# Equivalence of a release's RTL and the new RTL in func
set -euo pipefail

# Take the work folder, then the release RTL, then after -- the new RTL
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
    echo "rtl_equiv: FAIL, give the release RTL, --, and the new RTL"
    exit 1
fi
threads=${RTL_EQUIV_THREADS:-4}
wall=${RTL_EQUIV_WALL_S:-600}
libraries=(${SS_LIBS:?} ${MACRO_LIBS:?})
tools=$(realpath "$(dirname "$0")")

source "$tools/equiv_lib.sh"
check=rtl_equiv

equiv_work_folder
sha256sum "${golden[@]}" > golden.sha256
sha256sum "${candidate[@]}" > candidate.sha256
equiv_ports
equiv_reference "writing the reference from the release RTL"

# Both sides hold the same registers and clock_gate instances, so the gate
# cells are compared as they are and no register needs an entry in the job.
equiv_build
equiv_job
equiv_prove "the new RTL equals the release RTL with s_scan_en and s_test_mode at 0"
