#!/usr/bin/env bash
# Timed CI step
set -uo pipefail

# Run one step, add its time to the table, and stop the run on a failure
table=$1
name=$2
shift 2
mkdir -p "$(dirname "$table")"
echo "ci: $name started at $(date -u +%H:%M:%S)"
echo "ci: $*"
start=$(date +%s)
"$@"
status=$?
seconds=$(($(date +%s) - start))
result=$([[ $status -eq 0 ]] && echo passed || echo failed)
printf "%-16s %6d s  %s\n" "$name" "$seconds" "$result" >> "$table"
echo "ci: $name $result after $seconds s"

# Print the table after the last step or the first failure
if [[ $status -ne 0 || ${CI_LAST_STEP:-} == "$name" ]]; then
    echo "ci: steps"
    cat "$table"
    passed=$(grep -c " passed$" "$table")
    failed=$(grep -c " failed$" "$table")
    echo "ci: $passed passed, $failed failed"
fi
exit $status
