#!/usr/bin/env bash
# ============================================================================
# miscount_clock_gates.sh
# deliberate test bug: synthesis seems to report one clock gate more than
# its netlist holds, which the scan swap must refuse
# ============================================================================
set -euo pipefail
file=build/synth/clock_gates.txt
count=$(awk '$1 == "inferred_clock_gates" { print $2 }' "$file")
if [ -z "$count" ]; then
    echo "miscount_clock_gates: no count in $file"
    exit 1
fi
sed -i "s/^inferred_clock_gates $count\$/inferred_clock_gates $((count + 1))/" "$file"
