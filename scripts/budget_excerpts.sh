#!/usr/bin/env bash
# Run excerpts of release 1.2
# Usage: scripts/budget_excerpts.sh BUILD MAKE_LOG [OUT]
# BUILD is the build folder of a make signoff run and MAKE_LOG its output.
set -euo pipefail

build=${1:?build folder}
make_log=${2:?log of make signoff}
out=${3:-runs/excerpts}
mkdir -p "$out"
eco=$build/eco/layer_counters
levels="tsp_quarter tsp tsp_counters tsp_quarter_budgets"

# Fail on a missing input
for file in "$make_log" "$build/signoff/checks.txt" \
    "$build/checks/flat_timing/budgets.txt" "$eco/checks/flat_timing/budgets.txt" \
    "$build/checks/flat_timing/budget_old/budgets.txt" "$eco/checks/flat_timing/budget_old/budgets.txt" \
    "$build/checks/flat_timing/quarter/func_ss_100C_1v60.port_slack" "$build/checks/flat_timing/quarter/func_ff_n40C_1v95.port_slack"; do
    [ -s "$file" ] || { echo "budget excerpts: $file is missing or empty"; exit 1; }
done
for level in $levels; do
    [ -s "$build/signoff/$level.log" ] || { echo "budget excerpts: $build/signoff/$level.log is missing or empty"; exit 1; }
done

# Drop the build folder from paths
drop_folder() {
    sed -E -e 's#(; logs in ).*/(signoff/[^/ ]+)$#\1\2#' -e "s#$build/##g"
}

# Sign-off run of the three releases
echo "budget excerpts: writing $out/signoff_release_1_2.txt"
{
    echo "make signoff from a clean checkout, releases 1.0, 1.1 and 1.2"
    echo
    for level in $levels; do
        grep -E "^(signoff [0-9]|PASS|FAIL|N/A|OPEN|SIGNOFF|figures:)" "$build/signoff/$level.log" | drop_folder
        echo
    done
    grep -E "^signoff: " "$make_log" || echo "budget excerpts: no check results in $make_log"
} > "$out/signoff_release_1_2.txt"
grep -q "^signoff: [0-9]* minutes" "$out/signoff_release_1_2.txt" \
    || { echo "budget excerpts: no result line of make signoff in $make_log"; exit 1; }
grep -q "^SIGNOFF [A-Z]* tsp_quarter_budgets" "$out/signoff_release_1_2.txt" \
    || { echo "budget excerpts: no verdict of tsp_quarter_budgets"; exit 1; }

# Budget checks, the partition's slack at the budgets, and the layout digests
echo "budget excerpts: writing $out/partition_budgets.txt"
{
    echo "Excerpts of the port budget checks in the clean make signoff run (paths under the build folder)"
    for top in "release 1.0:$build/checks/flat_timing" "release 1.1:$eco/checks/flat_timing"; do
        name=${top%%:*}
        folder=${top#*:}
        echo
        echo "== $name top, release 1.2 budgets (make flat-timing, ${folder#$build/}/budgets.txt)"
        grep -v "not timed" "$folder/budgets.txt" | drop_folder
        echo
        echo "== $name top, release 1.0 budgets, which must fail (make budget-check-old, ${folder#$build/}/budget_old/budgets.txt)"
        grep -E "( over |^budget check)" "$folder/budget_old/budgets.txt" | drop_folder
    done
    for corner in ss_100C_1v60 ff_n40C_1v95; do
        echo
        echo "== partition alone, func_$corner, worst slack of each port group at the release 1.2 budgets (make flat-timing-quarter)"
        drop_folder < "$build/checks/flat_timing/quarter/func_$corner.port_slack"
    done
    for top in "release 1.0:$build/checks/flat_timing:$build/tsp/final/tsp.def" \
        "release 1.1:$eco/checks/flat_timing:$eco/final/tsp.def"; do
        IFS=: read -r name folder def <<< "$top"
        echo
        echo "== $name top, split of each group's worst path at ss_100C_1v60 (scripts/budget_split.py), ns and um"
        python3 scripts/budget_split.py --paths "$folder/func_ss_100C_1v60.port_paths.rpt" --def "$def" \
            --out "$folder/budget_split.tsv" > /dev/null
        drop_folder < "$folder/budget_split.tsv"
    done
    echo
    echo "== layout digests and the budget checks that must fail, from the make log"
    grep -E "^(layout digest: |layout-digest-bad: |budget-check-old: )" "$make_log" | drop_folder
} > "$out/partition_budgets.txt"
grep -q "^layout digest: PASS" "$out/partition_budgets.txt" \
    || { echo "budget excerpts: no passing layout digest in $make_log"; exit 1; }
echo "budget excerpts: done"
