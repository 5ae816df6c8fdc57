#!/usr/bin/env bash
# Writes the kit's cell models for every threshold flavour under build/own/cells and prints their paths
# The kit ships RVT models only. The LVT and SLVT cells have the same function, so run-time copies
# are made with the cell suffix renamed.
set -uo pipefail
cd "$(dirname "$0")/../.."

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
build=build/own/cells
mkdir -p "$build"

sources=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$cells/empty.v")
for source in "${sources[@]}"; do
    [ -f "$source" ] || { echo "cell model $source is missing" >&2; exit 1; }
done

for flavour in R L SL; do
    copy=$build/cells_$flavour.v
    if [ ! -s "$copy" ] || [ -n "$(find "${sources[@]}" -newer "$copy")" ]; then
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${sources[@]}" > "$copy.new" && mv "$copy.new" "$copy" \
            || { echo "could not write $copy" >&2; exit 1; }
    fi
    echo "$copy"
done
