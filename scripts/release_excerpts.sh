#!/usr/bin/env bash
# Run excerpts of a release
# Usage: scripts/release_excerpts.sh BUILD MAKE_LOG [OUT] [RELEASE]
# BUILD is the build folder of a make signoff run, MAKE_LOG its output and RELEASE its number (2.1).
set -euo pipefail

build=${1:?build folder}
make_log=${2:?log of make signoff}
out=${3:-runs/excerpts}
release=${4:-2.1}
tag=${release//./_}
mkdir -p "$out"
levels="tsp_quarter tsp tsp_quarter_budgets"

# Fail on a missing input
for file in "$make_log" "$build/signoff/checks.txt" "$build/checks/flat_timing/budgets.txt" \
    "$build/checks/flat_timing/func_ss_100C_1v60.clock_ends.txt" "$build/checks/targets/targets.txt" \
    "$build/tsp/htree/htree.log" "$build/signoff/tsp/report.json" "$build/signoff/tsp_quarter/report.json" \
    "$build/tsp/final/tsp.def"; do
    [ -s "$file" ] || { echo "release excerpts: $file is missing or empty"; exit 1; }
done
for level in $levels; do
    [ -s "$build/signoff/$level.log" ] || { echo "release excerpts: $build/signoff/$level.log is missing or empty"; exit 1; }
done

# Drop the build folder from paths
# Name a lock that was not beside the clone by what it is, not by its folder
drop_folder() {
    sed -E -e 's#(; logs in ).*/(signoff/[^/ ]+)$#\1\2#' -e "s#$build/##g" \
        -e 's#there is no [^ ]*/lock, so nothing was compared#no locked limits beside the clone, so nothing was compared#'
}

# Sign-off run and the project's checks
echo "release excerpts: writing $out/signoff_release_$tag.txt"
{
    echo "make signoff from a clean checkout, release $release"
    echo
    for level in $levels; do
        grep -E "^(signoff [0-9]|PASS|FAIL|N/A|OPEN|SIGNOFF|figures:)" "$build/signoff/$level.log" | drop_folder
        echo
    done
    grep -E "^signoff: " "$make_log" || echo "release excerpts: no check results in $make_log"
} > "$out/signoff_release_$tag.txt"
grep -q "^signoff: [0-9]* minutes" "$out/signoff_release_$tag.txt" \
    || { echo "release excerpts: no result line of make signoff in $make_log"; exit 1; }
grep -q "^SIGNOFF [A-Z]* tsp:" "$out/signoff_release_$tag.txt" \
    || { echo "release excerpts: no verdict of tsp"; exit 1; }

# Power by class, part and SRAM port, and the targets
echo "release excerpts: writing $out/power_release_$tag.txt"
{
    echo "Power of release $release's top on the sign-off workload (scripts/power_split.py on the clean run's signoff/tsp)"
    echo
    python3 scripts/power_split.py "$build/signoff/tsp" "$build/tsp/final/tsp.def" \
        --partition-report "$build/signoff/tsp_quarter/report.json" 2>/dev/null \
        | sed -n '/^By class/,/^  The parts add up/p;/^SRAM ports/,/^  Selected is/p' | drop_folder
    echo
    echo "== make targets (checks/targets/targets.txt)"
    drop_folder < "$build/checks/targets/targets.txt"
    grep -E "power_target" "$make_log" | drop_folder || true
} > "$out/power_release_$tag.txt"
grep -q "^  power_mw" "$out/power_release_$tag.txt" || { echo "release excerpts: the power split gave no power_mw"; exit 1; }

# Clock gates in the tree, clock ends and port budgets
echo "release excerpts: writing $out/clock_gates_release_$tag.txt"
{
    echo "Clock gates of release $release's top in its tree (tsp/htree/htree.log, placement parasitics, ss_100C_1v60)"
    grep -E "^H-tree: " "$build/tsp/htree/htree.log" | drop_folder
    echo
    echo "== earliest and latest flops by late arrival, routed, both levels flat (checks/flat_timing/func_ss_100C_1v60.clock_ends.txt)"
    cat "$build/checks/flat_timing/func_ss_100C_1v60.clock_ends.txt"
    echo
    echo "== port budgets of the four partition copies (checks/flat_timing/budgets.txt)"
    grep -v "not timed" "$build/checks/flat_timing/budgets.txt" | drop_folder
} > "$out/clock_gates_release_$tag.txt"

# Spare islands and free tracks, from release 2.1 on
if [ -s "$build/checks/spares/spare_map.txt" ] || [ -s "$build/checks/tracks/free_tracks.txt" ]; then
    echo "release excerpts: writing $out/spares_release_$tag.txt"
    {
        echo "Spare islands and free tracks of release $release's routed top"
        echo
        echo "== make spares-check"
        python3 scripts/spare_check.py --plan flow/spare_plan.txt --map "$build/checks/spares/spare_map.txt" | drop_folder
        echo
        echo "== make spares-check-bad (the tie step over the islands)"
        grep -E "^spare check: (FAIL [0-9]+|[0-9]+ islands)" "$build/checks/spares/bad/check.out" | drop_folder
        echo
        echo "== make tracks-check (checks/tracks/free_tracks.txt)"
        drop_folder < "$build/checks/tracks/free_tracks.txt"
        echo
        echo "== make tracks-check-bad"
        grep -E "^free tracks: (FAIL|bottleneck)" "$build/checks/tracks/blocked/free_tracks.txt" | drop_folder
    } > "$out/spares_release_$tag.txt"
fi

echo "release excerpts: done"
