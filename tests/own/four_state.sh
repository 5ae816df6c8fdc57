#!/usr/bin/env bash
# Four-state Icarus simulation of mealhada_spmv from an all-X start: no control output unknown after reset
# Usage: tests/own/four_state.sh [NETLIST | rtl]   (default build/flow/synth.v)
# With rtl, the RTL files are those of the design description DESIGN_JSON (default design.json), so
# that the ECO's patched copies run with DESIGN_JSON=build/flow/nonfinite/design.json.
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "FOUR_STATE FAIL: $*"
    exit 1
}

target=${1:-build/flow/synth.v}
build=${OWN_BUILD:-build/own}/four_state
mkdir -p "$build"

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done

# Cell models
mapfile -t models < <(tests/own/cell_models.sh) && [ ${#models[@]} -eq 3 ] || fail "cell models could not be prepared"
library=()
for model in "${models[@]}"; do
    library+=(-l "$model")
done

# Design sources
if [ "$target" = rtl ]; then
    design_json=${DESIGN_JSON:-design.json}
    mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
    [ ${#design[@]} -gt 0 ] || fail "$design_json lists no RTL files"
    name=rtl
    # Icarus cannot evaluate the RTL's concurrent assertions, so they are left out of this run.
    options=(-gsupported-assertions)
else
    [ -s "$target" ] || fail "netlist $target is missing"
    design=("$target")
    options=()
    name=$(basename "$target" .v)
fi

# Build
log=$build/$name.log
iverilog -g2012 "${options[@]}" -o "$build/$name.vvp" -s four_state_tb \
    tests/own/four_state_tb.v "${design[@]}" sim/fakeram7_256x32.sv "${library[@]}" > "$build/$name.build.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$build/$name.build.log" | tail -20; fail "iverilog could not build the bench on $target"; }

# Run
start=$(date +%s)
timeout 900 vvp -n "$build/$name.vvp" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "vvp timed out after 900 s on $target"
grep -E '^(ERROR|[0-9]+ APB|[a-z_]+ unknown in)' "$log" | head -40
last=$(grep -E '^FOUR_STATE (PASS|FAIL)' "$log" | tail -n 1)
[ $status -eq 0 ] || fail "vvp exited with $status on $target (see $log)"
[ -n "$last" ] || fail "the bench gave no verdict on $target (see $log)"
[ "$last" = "FOUR_STATE PASS" ] || fail "${last#FOUR_STATE FAIL: } on $target, ${elapsed} s (see $log)"
echo "FOUR_STATE PASS: $target, ${elapsed} s"
