#!/usr/bin/env bash
# Framing unit test of the whole block
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_framing"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

# cases from the reference model
python3 tests/unit/framing/framing_cases.py --out "$build/cases" --seed "$seed"

# RTL files in the order of the design description, from FRAMING_RTL instead of rtl/ when it is set
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ -n "${FRAMING_RTL:-}" ]; then
  rtl=("${rtl[@]/#rtl\//$FRAMING_RTL/}")
fi

# The kit's primitive flip-flops pass data through two stages in one edge under Verilator, so the
# flip-flops come from dff.v, and the library files (-v) supply only the clock gate.
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
  -j 4 --top-module framing_unit_tb -Mdir "$build/obj" -o framing_unit_tb \
  tests/unit/framing/framing_unit_tb.sv "${rtl[@]}" sim/fakeram7_256x32.sv \
  "$cells/dff.v" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  > "$build/verilator.log" 2>&1 || {
  tail -20 "$build/verilator.log"
  echo "FRAMING UNIT FAIL build"
  exit 1
}

# run
"$build/obj/framing_unit_tb" +cases="$build/cases" > "$build/run.log" 2>&1 || true
grep "^case" "$build/run.log" || true
grep -m 10 "^ERROR" "$build/run.log" || true
if ! grep -qx "FRAMING UNIT PASS" "$build/run.log" || grep -qE "FAIL|%Error|Assertion failed" "$build/run.log"; then
  grep -m 5 -E "FAIL|%Error|Assertion failed" "$build/run.log" || tail -n 3 "$build/run.log"
  echo "FRAMING UNIT FAIL"
  exit 1
fi
echo "FRAMING UNIT PASS"
