#!/usr/bin/env bash
# make signoff: the signoff command on the routed block and, beside it, the project's own checks on
# the same build. Usage: tests/signoff.sh [FLOW_DIR]; extra signoff options in SIGNOFF_ARGS (for
# example --record). GRADE (900 by default, 1000) selects the speed grade, as in flow/flow.mk: its
# sign-off name, report folder and check folder, so that one grade's run neither reads nor empties
# the other's.
set -uo pipefail
cd "$(dirname "$0")/.."

grade=${GRADE:-900}
signoff_name=$(flow/grade.sh "$grade" name) || exit 1
suffix=$(flow/grade.sh "$grade" suffix) || exit 1
period_ps=$(flow/grade.sh "$grade" period_ps) || exit 1
# ECO=nonfinite signs off the grade's ECO variant (eco/nonfinite/eco.mk) from its own folders
variant=$grade
flow_default=build/flow$suffix
if [ -n "${ECO:-}" ]; then
    [ "$ECO" = nonfinite ] || { echo "signoff: no ECO named '$ECO'"; exit 1; }
    signoff_name=$signoff_name-$ECO
    suffix=$suffix-$ECO
    variant=$grade-$ECO
    flow_default=$flow_default/$ECO
fi
# The own checks' clocks (tests/own/views_abstract.tcl) follow the grade; make passes the same value
if [ -n "${CLOCK_PERIOD_PS:-}" ] && [ "$CLOCK_PERIOD_PS" != "$period_ps" ]; then
    echo "signoff: CLOCK_PERIOD_PS is $CLOCK_PERIOD_PS, but grade $grade has $period_ps"
    exit 1
fi
export CLOCK_PERIOD_PS=$period_ps
flow_dir=${1:-$flow_default}
log_dir=build/signoff_checks$suffix
export OWN_BUILD=build/own$suffix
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
    local report=build/signoff/$signoff_name/report.json
    rm -f "$report"
    # shellcheck disable=SC2086
    signoff run signoff/mealhada_spmv.toml -j 10 -D grade="$variant" -D flow="$flow_dir" ${SIGNOFF_ARGS:-}
    local status=$?
    [ "$status" -eq 0 ] || return "$status"
    python3 - "$report" "$signoff_name" <<'PYEOF'
import json, sys
report = json.load(open(sys.argv[1]))
sys.exit(0 if report["verdict"] == "PASS" and report["name"] == sys.argv[2] else 1)
PYEOF
}

# The own checks read the build only, so they run beside the sign-off run
step signoff signoff_verdict &
step floorplan env FLOW_DIR="$flow_dir" PLACED_DB="$flow_dir/final.odb" \
    openroad -no_init -no_splash -exit tests/flow/check_floorplan.tcl
step scan_shift tests/own/scan_shift.sh "$flow_dir/final.odb" "$flow_dir/scan_chains.txt"
step four_state tests/own/four_state.sh "$flow_dir/views/mealhada_spmv.v"
step slvt_share python3 tests/own/slvt_share.py "$flow_dir/final.def"
step views tests/own/views_readback.sh "$flow_dir"
# Either grade's abstract drops into the slice's place: it equals release 1.1's (run 12's LEF)
step abstract python3 tests/own/lef_compare.py compare tests/cases/release_1.1_abstract.json "$flow_dir/views/mealhada_spmv.lef"
wait

passed=0
failures=()
for name in signoff floorplan scan_shift four_state slvt_share views abstract; do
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
