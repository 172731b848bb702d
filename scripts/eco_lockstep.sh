#!/usr/bin/env bash
# usage: scripts/eco_lockstep.sh [work folder] [patched source root] [run name] [plusargs...]
set -u

cd "$(dirname "$0")/.."

work=${1:-build/checks/eco-lockstep}
patched=${2:-build/btu_eco/source}
name=${3:-lockstep}
shift $(( $# < 3 ? $# : 3 ))
mkdir -p "$work/base"

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files() {
  python3 -c 'import json, os, sys; print(" ".join(os.path.basename(name) for name in json.load(open(sys.argv[1]))["files"]))' "$1"
}

# The base revision gets a prefix on every module name, so that both revisions build into one model.
base=""
for file in $(files design.json); do
  sed -E 's/\bbtu(_|\b)/base_btu\1/g' "rtl/$file" > "$work/base/base_$file"
  base="$base $work/base/base_$file"
done

eco=""
for file in $(files "$patched/design.json"); do
  eco="$eco $patched/rtl/$file"
done

binary="$work/obj/lockstep"
if [ ! -x "$binary" ] || [ -n "$(find $base $eco tests/eco/lockstep_tb.sv tests/latency/clock_gate_model.sv -newer "$binary")" ]; then
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --x-initial 0 --x-assign 0 --top-module lockstep_tb --Mdir "$work/obj" -o lockstep \
      "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      tests/latency/clock_gate_model.sv \
      $base \
      $eco \
      tests/eco/lockstep_tb.sv \
      > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "FAIL lockstep: the bench does not build"
    exit 2
  fi
fi

# A failed assertion of either revision is counted and the run goes on, so that the comparison
# still covers the whole run.
"$binary" +verilator+error+limit+1000 "$@" > "$work/$name.log" 2>&1
status=$?
cat "$work/$name.log"

assertions=$(grep -c "Assertion failed" "$work/$name.log")
if [ "$assertions" -gt 0 ]; then
  echo "FAIL lockstep: $assertions assertions of the design failed, the first:"
  grep -m 1 "Assertion failed" "$work/$name.log"
  exit 1
fi
if [ $status -eq 0 ] && grep -q "^MATCH lockstep" "$work/$name.log"; then
  echo "PASS lockstep"
  exit 0
fi
exit 1
