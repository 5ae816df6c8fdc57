#!/usr/bin/env bash
# More drc draws on an ECO'd build until every window that the ECO touched has been judged.
# Usage: eco/nonfinite/drc_draws.sh GRADE FIRST_SEED LAST_SEED [PARALLEL]
# Each seed runs signoff's drc alone with --seed and its own --out, build/signoff/NAME_drcSEED, with
# -j 3, PARALLEL (3) at a time. Then eco/nonfinite/eco_windows.py reads the base's and the ECO's
# final DEFs with the sign-off run's draw and every draw folder of that name, and fails if a touched
# window is still unjudged.
set -uo pipefail
cd "$(dirname "$0")/../.."

[ $# -ge 3 ] || { echo "usage: $0 GRADE FIRST_SEED LAST_SEED [PARALLEL]"; exit 1; }
grade=$1
first=$2
last=$3
parallel=${4:-3}
name=$(flow/grade.sh "$grade" name)-nonfinite || exit 1
base=build/flow$(flow/grade.sh "$grade" suffix) || exit 1
eco=$base/nonfinite
for file in "$base/final.def" "$eco/final.def" "$eco/final.gds"; do
    [ -s "$file" ] || { echo "drc_draws: $file is missing"; exit 1; }
done

draw() {
    local seed=$1 out=build/signoff/${name}_drc$1
    signoff run signoff/mealhada_spmv.toml --only drc --seed "$seed" -j 3 -D grade="$grade-nonfinite" -D flow="$eco" \
        --out "$out" > "$out.log" 2>&1
    echo "drc_draws: seed $seed rc=$? $(tail -n 1 "$out.log")"
}

mkdir -p build/signoff
running=0
for seed in $(seq "$first" "$last"); do
    draw "$seed" &
    running=$((running + 1))
    if [ "$running" -ge "$parallel" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

folders=()
[ -d "build/signoff/$name/drc" ] && folders+=("build/signoff/$name")
for folder in build/signoff/"${name}"_drc*/; do
    [ -d "$folder/drc" ] && folders+=("${folder%/}")
done
python3 eco/nonfinite/eco_windows.py "$base/final.def" "$eco/final.def" "${folders[@]}"
