#!/usr/bin/env bash
# make signoff: the signoff command on the routed block and, beside it, the project's own checks on
# the same build. Usage: tests/signoff.sh [FLOW_DIR]; extra signoff options in SIGNOFF_ARGS (for
# example --record).
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${1:-build/flow}
log_dir=build/signoff_checks
rm -rf "$log_dir"
mkdir -p "$log_dir/status"

# Each step leaves its exit status in build/signoff_checks/status, since the sign-off run is in the background.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo 0 > "$log_dir/status/$name"
        echo "signoff: $name passed ($((SECONDS - start)) s)"
    else
        echo 1 > "$log_dir/status/$name"
        echo "signoff: $name FAILED ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 20 "$log_dir/$name.log"
    fi
}

# The verdict must be SIGNOFF PASS: OPEN leaves items on the pending list
signoff_verdict() {
    rm -f build/signoff/mealhada_spmv/report.json
    # shellcheck disable=SC2086
    signoff run signoff/mealhada_spmv.toml -j 10 -D flow="$flow_dir" ${SIGNOFF_ARGS:-}
    local status=$?
    [ "$status" -eq 0 ] || return "$status"
    python3 -c 'import json,sys; sys.exit(0 if json.load(open("build/signoff/mealhada_spmv/report.json"))["verdict"] == "PASS" else 1)'
}

# The own checks read the build only, so they run beside the sign-off run
step signoff signoff_verdict &
step floorplan env FLOW_DIR="$flow_dir" PLACED_DB="$flow_dir/final.odb" \
    openroad -no_init -no_splash -exit tests/flow/check_floorplan.tcl
step scan_shift tests/own/scan_shift.sh "$flow_dir/final.odb" "$flow_dir/scan_chains.txt"
step four_state tests/own/four_state.sh "$flow_dir/views/mealhada_spmv.v"
step slvt_share python3 tests/own/slvt_share.py "$flow_dir/final.def"
step views tests/own/views_readback.sh "$flow_dir"
wait

passed=0
failures=()
for name in signoff floorplan scan_shift four_state slvt_share views; do
    if [ "$(cat "$log_dir/status/$name" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
    else
        failures+=("$name")
    fi
done
echo "signoff: $passed passed, ${#failures[@]} failed"
if [ ${#failures[@]} -gt 0 ]; then
    echo "signoff: not signed off; failed: ${failures[*]}"
    exit 1
fi
