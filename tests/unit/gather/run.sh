#!/usr/bin/env bash
# Front unit test: x load, matrix input, decoder and gather, with its two rule-break runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_front"
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

# The kit's clock gate cell has no simulation model, so the bench uses a latch-based stand-in.
cat > "$build/spmv_clock_gate.sv" <<'GATE'
module spmv_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gclk);
  logic enable_latched;
  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end
  assign gclk = clk && enable_latched;
endmodule
GATE

# build
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module gather_unit_tb -Mdir "$build/obj" -o gather_unit_tb \
  rtl/spmv_xload.sv rtl/spmv_mat_in.sv rtl/spmv_decoder.sv rtl/spmv_gather.sv rtl/spmv_sram_256x32.sv \
  sim/fakeram7_256x32.sv "$build/spmv_clock_gate.sv" tests/unit/gather/gather_unit_tb.sv \
  > "$build/verilator.log" 2>&1 || {
  tail -20 "$build/verilator.log"
  echo "GATHER UNIT FAIL build"
  exit 1
}

# checking run
status=0
"$build/obj/gather_unit_tb" +verilator+seed+"$seed" > "$build/check.log" 2>&1 || true
grep -E "^(slots|FIGURE)" "$build/check.log" || true
if ! grep -qx "BENCH PASS" "$build/check.log" || grep -qE "BENCH FAIL|%Error|Assertion failed" "$build/check.log"; then
  grep -m 10 -E "BENCH FAIL|%Error|Assertion" "$build/check.log" || tail -n 5 "$build/check.log"
  status=1
fi

# Each rule-break run must fail at its own check.
for rule in offset:"BENCH FAIL" credit:credit_overflow; do
  mode=${rule%%:*}
  check=${rule#*:}
  "$build/obj/gather_unit_tb" +verilator+seed+"$seed" +break="$mode" > "$build/break_$mode.log" 2>&1 || true
  if grep -q "BENCH PASS" "$build/break_$mode.log"; then
    echo "rule break $mode: the run passed"
    status=1
  elif grep -q "$check" "$build/break_$mode.log"; then
    echo "rule break $mode: failed at $check as expected"
    grep -m 1 "$check" "$build/break_$mode.log"
  else
    tail -n 5 "$build/break_$mode.log"
    echo "rule break $mode: the run failed, but not at $check"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "GATHER UNIT PASS"
else
  echo "GATHER UNIT FAIL"
fi
exit $status
