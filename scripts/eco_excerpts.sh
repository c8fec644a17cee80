#!/usr/bin/env bash
# Run excerpts of release 1.1 for runs/excerpts
# Usage: scripts/eco_excerpts.sh BUILD MAKE_LOG [OUT]
# BUILD is the build folder of a make signoff run and MAKE_LOG its output. Release 1.0's
# excerpts (scripts/excerpts.sh) stay as they are; this writes signoff_release_1_1.txt and
# eco_layer_counters.txt.
set -euo pipefail

build=${1:?build folder}
make_log=${2:?log of make signoff}
out=${3:-runs/excerpts}
mkdir -p "$out"
eco=$build/eco/layer_counters
runs="func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95"

# Fail on a missing input
for file in "$make_log" "$build/signoff/tsp_quarter.log" "$build/signoff/tsp.log" "$build/signoff/tsp_counters.log" \
    "$build/signoff/checks.txt" "$eco/insert/insert.txt" "$eco/insert/chains.txt" "$eco/insert/clock.txt" \
    "$eco/route/repair.txt" "$eco/route/route.txt" "$eco/final/layout.txt" "$eco/checks/targets/targets.txt"; do
    [ -s "$file" ] || { echo "eco excerpts: $file is missing or empty"; exit 1; }
done
for run in $runs; do
    for file in "$eco/final/$run.summary" "$eco/checks/flat_timing/$run.classes" "$build/checks/flat_timing/$run.classes"; do
        [ -s "$file" ] || { echo "eco excerpts: $file is missing or empty"; exit 1; }
    done
done
grep -q "^insert: .* nets led round hit buffer 2" "$eco/insert/insert.log" \
    || { echo "eco excerpts: no corridor line in $eco/insert/insert.log"; exit 1; }

# Drop the build folder from the sign-off command's "logs in" lines
drop_folder() {
    sed -E 's#(; logs in ).*/(signoff/[^/ ]+)$#\1\2#'
}

# Sign-off run of both releases
echo "eco excerpts: writing $out/signoff_release_1_1.txt"
{
    echo "make signoff from a clean checkout, releases 1.0 and 1.1"
    echo
    for level in tsp_quarter tsp tsp_counters; do
        grep -E "^(signoff [0-9]|PASS|FAIL|N/A|OPEN|SIGNOFF)" "$build/signoff/$level.log" | drop_folder
        echo
    done
    grep -E "^signoff: " "$make_log" || echo "eco excerpts: no check results in $make_log"
} > "$out/signoff_release_1_1.txt"
grep -q "^signoff: [0-9]* minutes" "$out/signoff_release_1_1.txt" \
    || { echo "eco excerpts: no result line of make signoff in $make_log"; exit 1; }
grep -q "^SIGNOFF [A-Z]* tsp_counters" "$out/signoff_release_1_1.txt" \
    || { echo "eco excerpts: no verdict of tsp_counters in $build/signoff/tsp_counters.log"; exit 1; }

# The ECO's own figures, and the path classes of both releases
echo "eco excerpts: writing $out/eco_layer_counters.txt"
{
    echo "Excerpts of the ECO of release 1.1 in the clean make signoff run, copied from the files named (paths under the build folder)"
    for file in insert/insert.txt route/repair.txt route/route.txt final/layout.txt; do
        echo
        echo "== eco/layer_counters/$file"
        cat "$eco/$file"
    done
    echo
    echo "== eco/layer_counters/insert/insert.log, lines of the stage"
    grep -E "^insert: " "$eco/insert/insert.log"
    echo
    echo "== eco/layer_counters/insert/chains.txt"
    cat "$eco/insert/chains.txt"
    echo
    echo "== eco/layer_counters/insert/clock.txt, the counters' leaf buffers"
    grep -E "^eco_clock_leaf_" "$eco/insert/clock.txt"
    for run in $runs; do
        echo
        echo "== eco/layer_counters/final/$run.summary"
        cat "$eco/final/$run.summary"
    done
    echo
    echo "== eco/layer_counters/checks/targets/targets.txt"
    cat "$eco/checks/targets/targets.txt"
    for run in func_ss_100C_1v60 func_ff_n40C_1v95; do
        echo
        echo "== path classes, $run, release 1.0 (checks/flat_timing/$run.classes), setup and hold slack in ns"
        awk '{print $1, $2, $3}' "$build/checks/flat_timing/$run.classes"
        echo
        echo "== path classes, $run, release 1.1 (eco/layer_counters/checks/flat_timing/$run.classes)"
        awk '{print $1, $2, $3}' "$eco/checks/flat_timing/$run.classes"
    done
} > "$out/eco_layer_counters.txt"
