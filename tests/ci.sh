#!/usr/bin/env bash
# The CI checks, one after another; each step's output goes to build/ci/STEP.log.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

# A signoff run passes here when its verdict is PARTIAL or OPEN, with nothing failed outside the pending list
signoff_step() {
    signoff run signoff/mealhada_spmv.toml "$@" || return 1
}

# Model and unit benches
step model python3 -m unittest discover -s tests/model
step unit_lane tests/unit/lane/run.sh
step unit_gather tests/unit/gather/run.sh
step unit_regs tests/unit/regs/run.sh

# Function: the top bench on the RTL, with coverage (from RTL freeze on) and mutants
step signoff_function signoff_step --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Own checks on the RTL and on the synthesized netlist
step four_state_rtl tests/own/four_state.sh rtl
step synth make synth
step four_state_synth tests/own/four_state.sh build/flow/synth.v
step slvt_synth python3 tests/own/slvt_share.py build/flow/synth.v

# Flow through placement, with the floorplan and scan targets and the early sign-off on the placed database
step place make place
step floorplan_check make flow_check
step place_def make build/flow/place.def
step slvt_placed python3 tests/own/slvt_share.py build/flow/place.def
step scan_shift tests/own/scan_shift.sh build/flow/place.odb build/flow/scan_chains.txt
step signoff_early signoff_step --early build/flow/place.odb --out build/signoff/ci_early

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
