#!/usr/bin/env bash
# The CI checks in four lanes that run side by side: the RTL checks, the same bench, coverage and
# mutants at the 1.0 GHz grade's period, the same for the ECO nonfinite's patched RTL and bench, and
# the flow through placement with the checks on its databases. Each step's output goes to
# build/ci/STEP.log.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir/status"
start_all=$SECONDS

# Each step leaves its exit status in build/ci/status, so that lanes in the background can report.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo 0 > "$log_dir/status/$name"
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        echo 1 > "$log_dir/status/$name"
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

# A step that needs an earlier one is not run when that failed, and counts as failed.
after() {
    local needed=$1
    shift
    if [ "$(cat "$log_dir/status/$needed" 2>/dev/null)" = 0 ]; then
        step "$@"
    else
        echo 1 > "$log_dir/status/$1"
        echo "ci: $1 FAILED, not run because $needed failed"
    fi
}

# A signoff run passes here when its verdict is PARTIAL or OPEN, with nothing failed outside the pending list
signoff_step() {
    signoff run signoff/mealhada_spmv.toml "$@" || return 1
}

# RTL lane: the model, the unit benches, and the top bench with coverage and mutants
rtl_lane() {
    step model python3 -m unittest discover -s tests/model
    step unit_lane tests/unit/lane/run.sh
    step unit_framing tests/unit/framing/run.sh
    step unit_gather tests/unit/gather/run.sh
    step unit_regs tests/unit/regs/run.sh
    step signoff_function signoff_step --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
    step four_state_rtl tests/own/four_state.sh rtl
}

# The 1.0 GHz grade's lane: its design description, and the bench at +period_ns=1.0 with coverage and
# mutants under the grade's name
grade_lane() {
    step grade_design make GRADE=1000 grade_design
    after grade_design signoff_function_1000 signoff_step -D grade=1000 -D flow=build/flow-1000 \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_1000
}

# The ECO nonfinite on the default grade: the four-state run on the patched RTL, and signoff's
# function group on the patched RTL and bench under the variant's name. Its patched sources and
# cases (make eco_sources) are made before the lanes start: that make rewrites the RTL's hash files in
# build/flow/hash, as every make of the flow lane does, and two make processes on one folder race on
# them (a CI run failed so: synth's mv found no .sha.new, the other make had moved it).
eco_lane() {
    after eco_sources four_state_rtl_nonfinite env DESIGN_JSON=build/flow/nonfinite/design.json \
        OWN_BUILD=build/own-nonfinite tests/own/four_state.sh rtl
    after eco_sources signoff_function_nonfinite signoff_step -D grade=900-nonfinite -D flow=build/flow/nonfinite \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_nonfinite
}

# Flow lane: synthesis and placement, then the checks on the placed database side by side
flow_lane() {
    step synth make synth
    after synth four_state_synth tests/own/four_state.sh build/flow/synth.v
    after synth slvt_synth python3 tests/own/slvt_share.py build/flow/synth.v
    after synth place make place
    after place scan_shift tests/own/scan_shift.sh build/flow/place.odb build/flow/scan_chains.txt &
    after place signoff_early signoff_step --early build/flow/place.odb --out build/signoff/ci_early &
    after place floorplan_check make flow_check
    after place place_def make build/flow/place.def
    after place_def slvt_placed python3 tests/own/slvt_share.py build/flow/place.def
    wait
}

step eco_sources make eco_sources
rtl_lane &
grade_lane &
eco_lane &
flow_lane &
wait

steps=(model unit_lane unit_framing unit_gather unit_regs signoff_function four_state_rtl grade_design signoff_function_1000
    eco_sources four_state_rtl_nonfinite signoff_function_nonfinite
    synth four_state_synth slvt_synth
    place scan_shift signoff_early floorplan_check place_def slvt_placed)
passed=0
failures=()
for name in "${steps[@]}"; do
    if [ "$(cat "$log_dir/status/$name" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
    else
        failures+=("$name")
    fi
done

echo "ci: $passed passed, ${#failures[@]} failed, $((SECONDS - start_all)) s"
if [ ${#failures[@]} -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
