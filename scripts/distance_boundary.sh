#!/usr/bin/env bash
# usage: scripts/distance_boundary.sh [work folder] [source root holding rtl/]
set -u

cd "$(dirname "$0")/.."

work=${1:-build/checks/distance}
source=${2:-.}
mkdir -p "$work"
rm -f "$work/run.log"

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$source")

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module distance_tb --Mdir "$work/obj" -o distance \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/latency/clock_gate_model.sv \
    $rtl \
    tests/distance/distance_tb.sv \
    > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "FAIL distance boundary: the bench does not build"
  exit 2
fi

# the bench has its own watchdog in simulated time, this one catches a hang in zero time
timeout 300 "$work/obj/distance" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
if [ $status -eq 124 ]; then
  echo "FAIL distance boundary: the simulation ran past 300 s"
fi

# an assertion of the design that fires is a failure too
if [ $status -eq 0 ] && grep -q "^PASS distance boundary" "$work/run.log" && ! grep -q "Assertion failed in [^ ]*\.dut\." "$work/run.log"; then
  exit 0
fi
exit 1
