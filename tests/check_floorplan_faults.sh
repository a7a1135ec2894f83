#!/usr/bin/env bash
# ==========================================================================
# check_floorplan_faults.sh
# Floorplan check must fail on planted faults
# ==========================================================================
# Needs the placed layout of `make place`. Each case copies one input,
# plants one fault and expects the check to fail with a given message.

set -u
cd "$(dirname "$0")/.."

flow=build/flow
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in $flow/1_floorplan.def $flow/7_detail_place.def $flow/lane_sites.txt $flow/scan_chains.txt; do
    if [ ! -s "$file" ]; then
        echo "missing $file: run make place first"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

run_check() {
    python3 flow/check_floorplan.py --settings "$1" \
        --limits signoff/facade_fsd.limits.toml \
        --floorplan $flow/1_floorplan.def --placed "$2" \
        --lane-sites "$3" --scan-chains "$4"
}

passed=0
failed=0

expect() {
    local name=$1 status=$2 message=$3 log=$4
    if [ "$status" -ne 0 ] && grep -q "^FAIL.*$message" "$log"; then
        echo "pass  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (exit $status)"
        failed=$((failed + 1))
    fi
}

# Clean inputs
run_check flow/settings.tcl $flow/7_detail_place.def $flow/lane_sites.txt $flow/scan_chains.txt \
    > "$work/clean.log"
if [ $? -eq 0 ]; then
    echo "pass  clean layout"
    passed=$((passed + 1))
else
    echo "FAIL  clean layout"
    failed=$((failed + 1))
fi

# One macro turned the wrong way
sed -E '/^ *- u_history_1[./]u_macro /s/\) FS ;/) N ;/' $flow/7_detail_place.def > "$work/rotated.def"
run_check flow/settings.tcl "$work/rotated.def" $flow/lane_sites.txt $flow/scan_chains.txt \
    > "$work/rotated.log"
expect "macro rotated" $? "u_history_1.*orientation" "$work/rotated.log"

# Signal top layer raised in the settings
sed -E 's/^set signal_top_layer .*/set signal_top_layer    TopMetal1/' flow/settings.tcl > "$work/settings.tcl"
run_check "$work/settings.tcl" $flow/7_detail_place.def $flow/lane_sites.txt $flow/scan_chains.txt \
    > "$work/layer.log"
expect "top layer changed" $? "signal top layer" "$work/layer.log"

# A lane register off its site
awk '!/^#/ && !done { $2 = $2 + 0.48; done = 1 } { print }' $flow/lane_sites.txt > "$work/sites.txt"
run_check flow/settings.tcl $flow/7_detail_place.def "$work/sites.txt" $flow/scan_chains.txt \
    > "$work/sites.log"
expect "lane register moved" $? "lane register at its site" "$work/sites.log"

# Two flops of chain 1 moved to the head of chain 2
python3 - $flow/scan_chains.txt "$work/chains.txt" <<'EOF'
import sys
chains, header = [], []
for line in open(sys.argv[1]):
    if line.startswith("chain"):
        header.append(line.split())
        chains.append([])
    else:
        chains[-1].append(line)
chains[2] = chains[1][-2:] + chains[2]
chains[1] = chains[1][:-2]
with open(sys.argv[2], "w") as out:
    for head, flops in zip(header, chains):
        head[4] = str(len(flops))
        out.write(" ".join(head) + "\n")
        out.writelines(flops)
EOF
run_check flow/settings.tcl $flow/7_detail_place.def $flow/lane_sites.txt "$work/chains.txt" \
    > "$work/chains.log"
expect "chains unbalanced" $? "balanced within one flop" "$work/chains.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
