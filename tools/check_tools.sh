#!/usr/bin/env bash
# Tool check
set -euo pipefail

# Report each tool's version, and stop on a missing one
status=0
for tool in gatesyn laypnr poppy eqcheck; do
    if command -v "$tool" >/dev/null; then
        echo "found $tool: $("$tool" --version 2>&1 | head -1)"
    else
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
