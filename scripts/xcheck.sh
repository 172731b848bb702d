#!/usr/bin/env bash
# usage: scripts/xcheck.sh [iverilog options], for example -DXCHECK_BAD
set -u

cd "$(dirname "$0")/.."

variant=xcheck
if [ $# -gt 0 ]; then
  variant=xcheck_$(echo "$*" | tr -c 'A-Za-z0-9\n' '_' | tr 'A-Z' 'a-z' | sed 's/^_*//')
fi
work=build/xcheck/$variant
label=$(echo "xcheck $*" | sed "s/ *$//")
mkdir -p "$work"

pdk=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the bench goes first so that the RTL inherits its time scale
# The standard cells are read as libraries, so only the clock-gate cell is elaborated. Icarus still
# prints a warning for every edge-sensitive ifnone path in the file, which is filtered out.
if ! iverilog -g2012 -DFUNCTIONAL "$@" -s btu_xcheck_tb -o "$work/bench.vvp" \
    tests/xcheck/btu_xcheck_tb.sv \
    $rtl \
    "$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -l "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -l "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    > "$work/build.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$work/build.log"
  echo "FAIL $label: the bench does not build"
  exit 2
fi

vvp -n "$work/bench.vvp" | tee "$work/run.log"

# an assertion of the design that fires is a failure too
if grep -q "^PASS btu" "$work/run.log" && ! grep -q "^ERROR" "$work/run.log"; then
  echo "PASS $label"
  exit 0
fi
echo "FAIL $label"
exit 1
