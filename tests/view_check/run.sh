#!/usr/bin/env bash
# ============================================================================
# run.sh
# Black-box port timing of the views against the block
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${WORK:-build/tests/view_check}
views=${VIEWS:-build/views}
final=${FINAL:-build/flow/final}
threads=${THREADS:-4}
# Largest difference in port slack allowed, in ns
tolerance=${TOLERANCE:-0.005}
mkdir -p "$work"
start=$(date +%s)

fail() {
    echo "view_check: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for file in "$final/facade_fsd.def" "$final/facade_fsd.slow.spef" "$final/facade_fsd.fast.spef" \
    "$views/facade_fsd.lef" "$views/facade_fsd_slow.lib" "$views/facade_fsd_fast.lib"; do
    [ -s "$file" ] || fail "no $file, run make views first"
done

timer() {
    openroad -exit -no_init -no_splash -threads "$threads" "$@"
}

# --------------------------------------------------------------------------
# Block and black box at each corner
# --------------------------------------------------------------------------
passed=0
failed=0
printf "%-6s %-9s %-6s %10s %10s %10s\n" corner ports check block_ns views_ns diff_ps
for corner in slow fast; do
    block=$work/block_$corner.txt
    top=$work/top_$corner.txt
    rm -f "$block" "$top"

    CORNER=$corner DEF=$final/facade_fsd.def SPEF=$final/facade_fsd.$corner.spef \
        SDC_FILE=constraints/facade_fsd.sdc REPORT=$block \
        timer tests/view_check/block.tcl > "$work/block_$corner.log" 2>&1
    [ -s "$block" ] || fail "block timing at $corner failed, see $work/block_$corner.log"

    reference=$(awk '$1 == "reference" { print $3, $4 }' "$block")
    CORNER=$corner LEF=$views/facade_fsd.lef LIBERTY=$views/facade_fsd_$corner.lib \
        REFERENCE="$reference" REPORT=$top \
        timer tests/view_check/top.tcl > "$work/top_$corner.log" 2>&1
    [ -s "$top" ] || fail "black-box timing at $corner failed, see $work/top_$corner.log"

    # Every group of the block must be found at the top, and agree
    while read -r group check slack; do
        [ "$group" = reference ] && continue
        view=$(awk -v g="$group" -v c="$check" '$1 == g && $2 == c { print $3 }' "$top")
        if [ -z "$view" ]; then
            echo "view_check: FAIL $corner $group $check: not timed through the views"
            failed=$((failed + 1))
            continue
        fi
        result=$(awk -v a="$slack" -v b="$view" -v t="$tolerance" \
            'BEGIN { d = b - a; printf "%.1f %s", d * 1000, (d <= t && -d <= t) ? "pass" : "FAIL" }')
        printf "%-6s %-9s %-6s %10.4f %10.4f %10s\n" "$corner" "$group" "$check" "$slack" "$view" "${result% *}"
        if [ "${result#* }" = pass ]; then
            passed=$((passed + 1))
        else
            echo "view_check: FAIL $corner $group $check: views differ from the block by ${result% *} ps"
            failed=$((failed + 1))
        fi
    done < "$block"
done

echo "view_check: views $views, tolerance $(awk -v t="$tolerance" 'BEGIN { print t * 1000 }') ps"
echo "view_check: $(( $(date +%s) - start )) s, logs in $work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 16 ]
