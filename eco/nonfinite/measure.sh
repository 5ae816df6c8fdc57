#!/usr/bin/env bash
# Figures of an ECO'd build against its base: every endpoint's worst path on final.odb with the views'
# SPEF (tests/own/measure_endpoints.tcl) at SS and FF in func and at FF in shift, the hold buffers
# (tests/own/hold_buffers.tcl), then eco/nonfinite/eco_paths.py on the two.
# Usage: eco/nonfinite/measure.sh BASE_DIR ECO_DIR OUT_DIR; GRADE (900 or 1000) gives the clk period.
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "ECO_MEASURE FAIL: $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: $0 BASE_DIR ECO_DIR OUT_DIR"
period_ps=$(flow/grade.sh "${GRADE:-900}" period_ps) || fail "no speed grade ${GRADE:-}"
export CLOCK_PERIOD_PS=$period_ps
out=$(realpath -m "$3")
mkdir -p "$out"
rm -f "$out"/*.csv "$out"/*.log "$out"/status.txt
for dir in "$1" "$2"; do
    for file in "$dir/final.odb" "$dir/views/mealhada_spmv.spef"; do
        [ -s "$file" ] || fail "$file is missing or empty"
    done
done
[ -s "$2/eco_cells.csv" ] || fail "$2/eco_cells.csv is missing"

status=$out/status.txt
step() {
    local name=$1
    shift
    local rc=0
    "$@" > "$out/$name.log" 2>&1 || rc=$?
    echo "$name rc=$rc" >> "$status"
}
measure() {
    local dir=$1 corner=$2 mode=$3 tag=$4
    FLOW_DIR=$dir THREADS=2 MEASURE_DB=$dir/final.odb MEASURE_PARASITICS=spef \
        MEASURE_SPEF=$dir/views/mealhada_spmv.spef MEASURE_CORNER=$corner MEASURE_MODE=$mode \
        MEASURE_OUT=$out/${tag}_${corner}_${mode}.csv openroad -no_init -no_splash -exit tests/own/measure_endpoints.tcl
}

for tag in base eco; do
    dir=$1
    [ "$tag" = eco ] && dir=$2
    step "${tag}_slow_func" measure "$dir" slow func "$tag" &
    step "${tag}_fast_func" measure "$dir" fast func "$tag" &
    step "${tag}_fast_shift" measure "$dir" fast shift "$tag" &
    step "${tag}_hold_buffers" env HOLD_BUFFERS_DB="$dir/final.odb" HOLD_BUFFERS_OUT="$out/${tag}_hold_buffers.csv" \
        openroad -no_init -no_splash -exit -threads 2 tests/own/hold_buffers.tcl &
    wait
done
if grep -v 'rc=0$' "$status"; then
    fail "a measuring step failed, see $out"
fi
python3 eco/nonfinite/eco_paths.py "$out" "$2/eco_cells.csv" | tee "$out/eco_paths.txt"
