#!/usr/bin/env bash
# Read-back of the hand-off views, each by the tool that consumes it
# Usage: tests/own/views_readback.sh [FLOW_DIR]   (default build/flow; reads FLOW_DIR/views and FLOW_DIR/lib,
#   writes its logs to WORK_DIR, default build/own/views_readback/NAME)
set -uo pipefail
cd "$(dirname "$0")/../.."

flow=${1:-build/flow}
views=$flow/views
work=${WORK_DIR:-build/own/views_readback/$(basename "$flow")}
rm -rf "$work"
mkdir -p "$work"
export FLOW_DIR=$flow VIEWS_DIR=$views WORK_DIR=$work
failures=0

fail() {
    echo "FAIL: $*"
    failures=$((failures + 1))
}

# Runs one read-back session and shows its result lines. A session that stops before its
# last line, for a crash, an error or a time-out, is a failure.
run() {
    local name=$1
    shift
    echo "== $name"
    timeout 1800 "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL): |^(FIGURE|SLACK) |^  no parasitics' "$work/$name.log"
    failures=$((failures + $(grep -c '^FAIL: ' "$work/$name.log")))
    if ! grep -q '^FINISHED: ' "$work/$name.log"; then
        grep -E -m 3 'Error|error|Killed' "$work/$name.log"
        fail "$name: stopped with status $status before its end, see $work/$name.log"
    fi
}

figure() {
    sed -n "s/^FIGURE $1 //p" "$work"/*.log | head -1
}

# Tools and files. A missing file is a failure, and the sessions that need it report it unread.
for tool in openroad sta "${PYTHON_EXE:-}"; do
    [ -n "$tool" ] && command -v "$tool" > /dev/null 2>&1 || fail "tool '$tool' is not installed (PYTHON_EXE must name a Python with klayout)"
done
if [ "$failures" -ne 0 ]; then
    echo "READBACK FAIL: $failures, nothing read"
    exit 1
fi
missing=""
for file in mealhada_spmv.gds mealhada_spmv.lef mealhada_spmv.v mealhada_spmv_noscan.v mealhada_spmv.spef \
    mealhada_spmv_slow.lib mealhada_spmv_typical.lib mealhada_spmv_fast.lib mealhada_spmv_model.sdc func.sdc shift.sdc; do
    if [ ! -s "$views/$file" ]; then
        fail "$views/$file is missing or empty"
        missing="$missing $file"
    fi
done
[ -d "$flow/lib" ] || fail "$flow/lib (the cell Liberty copies) is missing"

# Layout and abstract
run gds "$PYTHON_EXE" tests/own/views_gds.py "$views"
run lef openroad -no_init -no_splash -exit -threads 1 tests/own/views_lef.tcl

# Netlists
for netlist in mealhada_spmv mealhada_spmv_noscan; do
    NETLIST=$views/$netlist.v run "$netlist" openroad -no_init -no_splash -exit -threads 1 tests/own/views_netlist.tcl
done
scan=$(figure mealhada_spmv.scan_flops)
plain=$(figure mealhada_spmv_noscan.plain_flops)
if [ -n "$scan" ] && [ "$scan" -gt 0 ] && [ "$scan" = "$plain" ] && [ "$(figure mealhada_spmv.plain_flops)" = 0 ] \
    && [ "$(figure mealhada_spmv_noscan.scan_flops)" = 0 ] && [ "$(figure mealhada_spmv.srams)" = "$(figure mealhada_spmv_noscan.srams)" ]; then
    echo "PASS: netlists: $scan scan flops in the final one, as many plain flops and no scan flop in the one without scan"
else
    fail "netlists: scan flops ${scan:-?} in the final one against plain flops ${plain:-?} in the one without scan"
fi

# Abstract timing at each corner
for corner in slow typical fast; do
    CORNER=$corner run "lib_$corner" sta -no_init -no_splash -exit tests/own/views_abstract.tcl
done

# Every view has the same signal pins
for list in mealhada_spmv.ports mealhada_spmv_noscan.ports lib_slow.pins lib_typical.pins lib_fast.pins; do
    if [ -s "$work/$list" ] && cmp -s "$work/lef.pins" "$work/$list"; then
        echo "PASS: pins: $list equal to the abstract's $(wc -l < "$work/lef.pins") signal pins"
    else
        fail "pins: $list differs from the abstract's signal pins or is missing"
    fi
done

# Netlist with the SPEF at each corner, with the timing model's constraints
for corner in SS TT FF; do
    CORNER=$corner run "netlist_$corner" sta -no_init -no_splash -exit tests/own/views_timing.tcl
done

# The abstract against the netlist with the SPEF, interface by interface: the latest and earliest
# arrival at its outputs, and the latest and earliest arrival at its inputs that meet setup and hold,
# each against the interface clock's edge at the block's pin. The Liberty is a planning view: OpenSTA's
# write_timing_model writes clock-to-output from the late analysis only, and builds its arcs with the
# SDC's derates set aside. So its error is measured and shown here, not judged; the netlist with the
# SPEF is the view for sign-off at the top. A missing figure is a failure.
for pair in slow:SS typical:TT fast:FF; do
    lib=${pair%:*}
    netlist=${pair#*:}
    for interface in s_mat s_x m_res apb; do
        for key in out_max out_min in_latest in_earliest; do
            abstract=$(figure "lib.$lib.$interface.$key")
            timed=$(figure "netlist.$netlist.$interface.$key")
            if [ -z "$abstract" ] || [ -z "$timed" ]; then
                fail "model error $lib $interface $key: figure missing (abstract '$abstract', netlist '$timed')"
                continue
            fi
            # Optimistic: an output that the abstract makes later for setup or earlier for hold, or an
            # input window that it makes wider, than the netlist does
            python3 -c "
import sys
lib, interface, key, a, b = sys.argv[1:3] + [sys.argv[3], float(sys.argv[4]), float(sys.argv[5])]
sign = {'out_max': -1, 'out_min': 1, 'in_latest': 1, 'in_earliest': -1}[key]
error = sign * (a - b)
side = 'optimistic' if error > 0 else 'pessimistic'
print(f'MODEL {lib} {interface} {key}: abstract {a:.1f} ps, netlist with SPEF {b:.1f} ps, {side} by {abs(error):.1f} ps')
" "$lib" "$interface" "$key" "$abstract" "$timed"
        done
    done
done

# Constraints of each mode on the netlist with the SPEF, with the slack of each interface
MODE=func CORNER=SS run func_SS sta -no_init -no_splash -exit tests/own/views_interfaces.tcl
MODE=func CORNER=FF run func_FF sta -no_init -no_splash -exit tests/own/views_interfaces.tcl
MODE=shift CORNER=SS run shift_SS sta -no_init -no_splash -exit tests/own/views_interfaces.tcl
MODE=shift CORNER=FF run shift_FF sta -no_init -no_splash -exit tests/own/views_interfaces.tcl

echo "Not read here: the constraints at the typical corner.${missing:+ Missing:$missing.}"
if [ "$failures" -ne 0 ]; then
    echo "READBACK FAIL: $failures"
    exit 1
fi
echo "READBACK PASS"
