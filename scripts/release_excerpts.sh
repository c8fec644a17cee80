#!/usr/bin/env bash
# Run excerpts of release 2.0
# Usage: scripts/release_excerpts.sh BUILD MAKE_LOG [OUT]
# BUILD is the build folder of a make signoff run and MAKE_LOG its output.
set -euo pipefail

build=${1:?build folder}
make_log=${2:?log of make signoff}
out=${3:-runs/excerpts}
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
drop_folder() {
    sed -E -e 's#(; logs in ).*/(signoff/[^/ ]+)$#\1\2#' -e "s#$build/##g"
}

# Sign-off run and the project's checks
echo "release excerpts: writing $out/signoff_release_2_0.txt"
{
    echo "make signoff from a clean checkout, release 2.0"
    echo
    for level in $levels; do
        grep -E "^(signoff [0-9]|PASS|FAIL|N/A|OPEN|SIGNOFF|figures:)" "$build/signoff/$level.log" | drop_folder
        echo
    done
    grep -E "^signoff: " "$make_log" || echo "release excerpts: no check results in $make_log"
} > "$out/signoff_release_2_0.txt"
grep -q "^signoff: [0-9]* minutes" "$out/signoff_release_2_0.txt" \
    || { echo "release excerpts: no result line of make signoff in $make_log"; exit 1; }
grep -q "^SIGNOFF [A-Z]* tsp:" "$out/signoff_release_2_0.txt" \
    || { echo "release excerpts: no verdict of tsp"; exit 1; }

# Power by class, part and SRAM port, and the targets
echo "release excerpts: writing $out/power_release_2_0.txt"
{
    echo "Power of release 2.0's top on the sign-off workload (scripts/power_split.py on the clean run's signoff/tsp)"
    echo
    python3 scripts/power_split.py "$build/signoff/tsp" "$build/tsp/final/tsp.def" \
        --partition-report "$build/signoff/tsp_quarter/report.json" 2>/dev/null \
        | sed -n '/^By class/,/^  The parts add up/p;/^SRAM ports/,/^  Selected is/p' | drop_folder
    echo
    echo "== make targets ($build/checks/targets/targets.txt)"
    drop_folder < "$build/checks/targets/targets.txt"
    grep -E "power_target" "$make_log" | drop_folder || true
} > "$out/power_release_2_0.txt"
grep -q "^  power_mw" "$out/power_release_2_0.txt" || { echo "release excerpts: the power split gave no power_mw"; exit 1; }

# Clock gates in the tree, clock ends and port budgets
echo "release excerpts: writing $out/clock_gates_release_2_0.txt"
{
    echo "Clock gates of release 2.0's top in its tree (tsp/htree/htree.log, placement parasitics, ss_100C_1v60)"
    grep -E "^H-tree: " "$build/tsp/htree/htree.log" | drop_folder
    echo
    echo "== earliest and latest flops by late arrival, routed, both levels flat (checks/flat_timing/func_ss_100C_1v60.clock_ends.txt)"
    cat "$build/checks/flat_timing/func_ss_100C_1v60.clock_ends.txt"
    echo
    echo "== port budgets of the four partition copies (checks/flat_timing/budgets.txt)"
    grep -v "not timed" "$build/checks/flat_timing/budgets.txt" | drop_folder
} > "$out/clock_gates_release_2_0.txt"

echo "release excerpts: done"
