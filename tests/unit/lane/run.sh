#!/usr/bin/env bash
# Lane unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_lane"
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

# A latch-based stand-in for the clock gate keeps the kit's cell models out of the unit build.
cat > "$build/spmv_clock_gate.sv" <<'EOF'
module spmv_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gclk);
  logic enable_latched;
  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end
  assign gclk = clk && enable_latched;
endmodule
EOF

# vectors from the reference model
python3 tests/unit/lane/lane_vectors.py --out "$build/vectors" --seed "$seed"

# build
rtl=${LANE_RTL:-"$root/rtl"}
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module lane_unit_tb -Mdir "$build/obj" -o lane_unit_tb \
  "$rtl/spmv_fmul.sv" "$rtl/spmv_fadd.sv" "$rtl/spmv_lane.sv" "$build/spmv_clock_gate.sv" \
  tests/unit/lane/lane_unit_tb.sv > "$build/verilator.log" 2>&1 || {
  tail -20 "$build/verilator.log"
  echo "LANE UNIT FAIL build"
  exit 1
}

# checking run
status=0
"$build/obj/lane_unit_tb" +vectors="$build/vectors" +mode=check > "$build/check.log" 2>&1 || true
grep -E "^(fmul|fadd|lane)" "$build/check.log" || true
if ! grep -qx "LANE UNIT PASS" "$build/check.log" || grep -qE "FAIL|%Error|Assertion failed" "$build/check.log"; then
  grep "LANE UNIT FAIL" "$build/check.log" || tail -n 3 "$build/check.log"
  status=1
fi

# Each rule-break run must stop at its own assertion.
for rule in spacing:chunk_spacing overflow:fifo_overflow; do
  mode=${rule%%:*}
  assertion=${rule##*:}
  if "$build/obj/lane_unit_tb" +mode="$mode" > "$build/$mode.log" 2>&1; then
    echo "rule break $mode: the run ended without an assertion"
    status=1
  elif grep -q "$assertion" "$build/$mode.log"; then
    echo "rule break $mode: $assertion fired as expected"
  else
    tail -n 5 "$build/$mode.log"
    echo "rule break $mode: the run failed, but not at $assertion"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "LANE UNIT PASS"
else
  echo "LANE UNIT FAIL"
fi
exit $status
