#!/usr/bin/env bash
# usage: scripts/crossing_reset.sh [work folder] [source root holding rtl/]
set -u

cd "$(dirname "$0")/.."

work=${1:-build/checks/crossing_reset}
source=${2:-.}
mkdir -p "$work"

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$source")

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module crossing_tb --Mdir "$work/obj" -o crossing \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/latency/clock_gate_model.sv \
    $rtl \
    tests/crossing/crossing_tb.sv \
    > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "FAIL crossing reset: the bench does not build"
  exit 2
fi

"$work/obj/crossing" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"

if [ $status -eq 0 ] && grep -q "^PASS crossing reset" "$work/run.log" && ! grep -q "Assertion failed in [^ ]*\.dut\." "$work/run.log"; then
  exit 0
fi
exit 1
