#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the unit testbenches
# ============================================================================

# Start from the project root. The cell and SRAM models are taken from the
# sign-off bench build, so that step must have run once, or MODELS must
# name a copy of its models.sv.

ROOT=$(pwd)
BUILD=${BUILD:-$ROOT/build/unit}
MODELS=${MODELS:-$ROOT/build/signoff/facade_fsd/bench/models.sv}
JOBS=${JOBS:-4}

if [ ! -f "$ROOT/design.json" ] || [ ! -f "$MODELS" ]; then
  echo "run.sh: start from the project root with $MODELS in place" >&2
  exit 2
fi

mkdir -p "$BUILD"
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
passed=0
failed=0

# ============================================================================
# Build
# ============================================================================

# build BENCH [NAME PARAMETER...] builds BENCH, or a copy of it named NAME
# with other parameters
build() {
  bench=$1
  name=${2:-$bench}
  shift
  [ $# -gt 0 ] && shift
  verilator --timing --timescale 1ns/1ps --assert \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --cc --main --exe --build -j "$JOBS" --Mdir "$BUILD/$name" -o "V$name" --top-module "$bench" "$@" \
    -Irtl "$MODELS" $RTL "tb/unit/$bench.sv" > "$BUILD/$name.build.log" 2>&1 && return
  echo "BUILD FAIL  $name  (see $BUILD/$name.build.log)"
  rm -f "$BUILD/$name/V$name"
}

for bench in reset_sync_tb walsh_correlator_tb history_tb output_path_tb status_packer_tb \
             config_registers_tb acquisition_tb pass_control_tb; do
  build "$bench"
done
build pass_control_tb pass_control_tb_24 -GLANES=24

# Acquisition stimulus from the reference model
# A missing case file reads as zero events and the bench would pass, so a
# failed generator removes the bench binary and its run fails.
rm -rf "$BUILD/acquisition_case"
if ! python3 tb/unit/acquisition_tb.py "$BUILD/acquisition_case" > "$BUILD/acquisition_case.log" 2>&1; then
  echo "STIMULUS FAIL  acquisition_tb  (see $BUILD/acquisition_case.log)"
  rm -f "$BUILD/acquisition_tb/Vacquisition_tb"
fi

# ============================================================================
# Runs
# ============================================================================

# A run passes when it exits cleanly, prints PASS and prints no FAIL or ERROR

run() {
  bench=$1
  shift
  name="$bench${*:+ $*}"
  log="$BUILD/$(echo "$name" | tr -d '+' | tr ' =' '__').log"
  rm -f "$log"
  if [ -x "$BUILD/$bench/V$bench" ] && (cd "$BUILD" && "./$bench/V$bench" "$@") > "$log" 2>&1 \
     && grep -q 'PASS' "$log" && ! grep -q 'FAIL\|ERROR' "$log"; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name  (see $log)"
    failed=$((failed + 1))
  fi
}

run reset_sync_tb
run walsh_correlator_tb
run history_tb
run output_path_tb
run status_packer_tb
run config_registers_tb
run acquisition_tb +case=acquisition_case

# Strobes every 15 cycles unless +spacing is given
for mode in 420 595 945; do
  run pass_control_tb +mode=$mode
  run pass_control_tb +mode=$mode +restart
  run pass_control_tb +mode=$mode +mode_change
done
run pass_control_tb +mode=595 +spacing=40
run pass_control_tb +mode=595 +quiet

# Late lock realigned, and a PN595 sweep that reaches only the echo
run pass_control_tb +mode=420 +late=3
run pass_control_tb +mode=945 +late=9
run pass_control_tb +mode=945 +late=40
run pass_control_tb +mode=420 +late=64
run pass_control_tb +mode=595 +header=1021

# The look-back sweeps and the pre-cursor range at 24 lanes
run pass_control_tb_24 +mode=595
run pass_control_tb_24 +mode=595 +header=1021
run pass_control_tb_24 +mode=945 +late=40

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
