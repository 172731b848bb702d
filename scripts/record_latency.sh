#!/usr/bin/env bash
# usage: scripts/record_latency.sh [work folder] [source root holding rtl/] [plusargs...]
set -u

cd "$(dirname "$0")/.."

work=${1:-build/checks/latency}
source=${2:-.}
shift $(( $# < 2 ? $# : 2 ))
mkdir -p "$work"

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$source")

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module latency_tb --Mdir "$work/obj" -o latency \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/latency/clock_gate_model.sv \
    $rtl \
    tests/latency/latency_tb.sv \
    > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "FAIL record latency: the bench does not build"
  exit 2
fi

"$work/obj/latency" "$@" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"

# an assertion of the design that fires is a failure too
if [ $status -eq 0 ] && grep -q "^PASS record latency" "$work/run.log" && ! grep -q "Assertion failed in [^ ]*\.dut\." "$work/run.log"; then
  exit 0
fi
exit 1
