#!/usr/bin/env bash
# Builds the register-port unit bench with Verilator and runs it at several clock phases and seeds.
set -euo pipefail
cd "$(dirname "$0")/../../.."

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
build=build/unit_regs
mkdir -p "$build"

# The kit's primitive-based flip-flops pass data through two stages in one edge under Verilator, so
# the flip-flops come from dff.v, and the library files (-v) supply only the clock gate.
verilator --binary --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
    --build-jobs 4 -Mdir "$build/obj" --top-module regs_unit_tb -o regs_unit_tb \
    tests/unit/regs/regs_unit_tb.sv \
    rtl/spmv_apb.sv rtl/spmv_cdc.sv rtl/spmv_sync.sv rtl/spmv_reset_sync.sv rtl/spmv_clock_gate.sv \
    "$cells/dff.v" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# Icarus keeps four states, so it also shows an unknown output after reset.
iverilog -g2012 -s regs_unit_tb -o "$build/regs_unit_tb.vvp" \
    tests/unit/regs/regs_unit_tb.sv \
    rtl/spmv_apb.sv rtl/spmv_cdc.sv rtl/spmv_sync.sv rtl/spmv_reset_sync.sv rtl/spmv_clock_gate.sv \
    -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    > "$build/build_icarus.log" 2>&1 || { tail -20 "$build/build_icarus.log"; exit 1; }

failed=0
for run in "verilator 1 3217" "verilator 2 0" "verilator 3 555" "verilator 4 9990" "verilator 5 7401" \
           "verilator 6 4999" "icarus 7 2718"; do
    read -r simulator seed phase <<< "$run"
    log="$build/${simulator}_seed${seed}_phase${phase}.log"
    if [ "$simulator" = icarus ]; then
        vvp -n "$build/regs_unit_tb.vvp" "+seed=$seed" "+phase_ps=$phase" "$@" > "$log" 2>&1 || true
    else
        "$build/obj/regs_unit_tb" "+seed=$seed" "+phase_ps=$phase" "$@" > "$log" 2>&1 || true
    fi
    if [ "$(grep -c 'ERROR' "$log")" -eq 0 ] && [ "$(tail -n 5 "$log" | grep -c '^BENCH PASS')" -eq 1 ]; then
        echo "pass  $simulator seed $seed phase $phase ps: $(grep '^answers' "$log")"
    else
        echo "FAIL  $simulator seed $seed phase $phase ps: see $log"
        grep -m 5 'ERROR' "$log" || tail -n 3 "$log"
        failed=1
    fi
done
exit $failed
