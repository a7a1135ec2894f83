#!/usr/bin/env bash
# ============================================================================
# run.sh
# Scan shift simulation of the stitched netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${WORK:-build/tests/scan_shift}
threads=${THREADS:-4}
database=${DATABASE:-build/flow/final/facade_fsd.odb}
chain_list=${CHAIN_LIST:-build/flow/scan_chains.txt}
simulator=$(sed -n 's/^SIM *:= *//p' tools/tools.mk)
router=$(sed -n 's/^PNR *:= *//p' tools/tools.mk)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$work"
start=$(date +%s)

fail() {
    echo "scan_shift: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
# The flow keeps the stitched design only as a database, so a netlist is
# written from it unless NETLIST names one.
if [ -z "${NETLIST:-}" ]; then
    [ -f "$database" ] || fail "no database $database, run make place first"
    NETLIST=$work/facade_fsd.v
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$NETLIST" > "$work/write_netlist.tcl"
    $router -exit -no_init -no_splash -threads "$threads" "$work/write_netlist.tcl" \
        > "$work/write_netlist.log" 2>&1 || fail "netlist not written, see $work/write_netlist.log"
fi
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"

# --------------------------------------------------------------------------
# Chain lengths
# --------------------------------------------------------------------------
# Each chain's length is the number of flops listed under it, and must
# agree with the count on its header line.
[ -f "$chain_list" ] || fail "no chain list $chain_list"
lengths=$(awk '
    function close_chain() {
        if (number >= 0) {
            if (count != declared) {
                printf "chain %d lists %d flops, header says %d\n", number, count, declared > "/dev/stderr"
                bad = 1
            }
            printf "+chain%d=%d ", number, count
        }
    }
    BEGIN { number = -1 }
    $1 == "chain" {
        close_chain()
        number = $2; declared = $5; count = 0; chains++
        if ($3 != "scan_in[" number "]" || $4 != "scan_out[" number "]") {
            printf "chain %d runs from %s to %s\n", number, $3, $4 > "/dev/stderr"
            bad = 1
        }
        next
    }
    NF == 1 { count++ }
    END {
        close_chain()
        if (chains != 8) {
            printf "%d chains listed, 8 expected\n", chains > "/dev/stderr"
            bad = 1
        }
        exit bad
    }' "$chain_list") || fail "chain list $chain_list is inconsistent"

# --------------------------------------------------------------------------
# Models
# --------------------------------------------------------------------------
# A run-time copy of the kit's cell models gives flop outputs 100 ps, so that
# a flop behind a deeper clock path never takes its neighbour's new value in
# the same time step.
sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
grep -q 'buf #0.1 (Q' "$work/sg13g2_stdcell.v" || fail "flop outputs not found in the kit's models"
{
    echo "+define+FUNCTIONAL"
    echo "tests/scan_shift/scan_shift_tb.sv"
    echo "$NETLIST"
    echo "-v $work/sg13g2_stdcell.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$work/files.f"

# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------
$simulator sim -f "$work/files.f" --top scan_shift_tb --seed 1 -nospecify \
    --threads "$threads" --build-threads "$threads" $lengths > "$work/sim.log" 2>&1
status=$?
grep -E "^(ERROR|PASS|FAIL|scan_shift:)" "$work/sim.log"
echo "scan_shift: netlist $NETLIST, chains $chain_list"
echo "scan_shift: $(( $(date +%s) - start )) s, log in $work/sim.log"

# A run that ends without its count line has failed as a whole
result=$(tail -n 1 "$work/sim.log")
if [ $status -ne 0 ] || ! [[ $result =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]]; then
    tail -n 20 "$work/sim.log"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$result"
[[ $result =~ \ 0\ failed$ ]]
