#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state reset check of the RTL top
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${WORK:-build/tests/reset_check}
threads=${THREADS:-4}
simulator=$(sed -n 's/^SIM *:= *//p' tools/tools.mk)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# RTL_FILES replaces the design.json list, for a changed copy of the RTL
if [ -z "${RTL_FILES:-}" ]; then
    RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

# --------------------------------------------------------------------------
# File list
# --------------------------------------------------------------------------
# The SRAMs and the clock gate cell come from the kit's behavioral models.
{
    echo "+define+FUNCTIONAL"
    for file in $RTL_FILES; do
        echo "$file"
    done
    echo "tests/reset_check/reset_check_tb.sv"
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
} > "$work/files.f"

# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------
start=$(date +%s)
$simulator sim -f "$work/files.f" --top reset_check_tb --seed 1 -nospecify \
    --threads "$threads" --build-threads "$threads" > "$work/sim.log" 2>&1
status=$?
grep -E "^(ERROR|PASS|FAIL|reset_check:)" "$work/sim.log"
echo "reset_check: $(( $(date +%s) - start )) s, log in $work/sim.log"

# A run that ends without its count line has failed as a whole
result=$(tail -n 1 "$work/sim.log")
if [ $status -ne 0 ] || ! [[ $result =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]]; then
    tail -n 20 "$work/sim.log"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$result"
[[ $result =~ \ 0\ failed$ ]]
