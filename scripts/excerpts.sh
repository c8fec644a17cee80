#!/usr/bin/env bash
# Run excerpts for runs/excerpts
# Usage: scripts/excerpts.sh BUILD MAKE_LOG [OUT]
# BUILD is the build folder of a make signoff run and MAKE_LOG its output.
set -euo pipefail

build=${1:?build folder}
make_log=${2:?log of make signoff}
out=${3:-runs/excerpts}
mkdir -p "$out"

# Fail on a missing input
for file in "$make_log" "$build/signoff/tsp_quarter.log" "$build/signoff/tsp.log" "$build/signoff/checks.txt" \
    "$build/tsp/final/clock_ss_100C_1v60.txt" "$build/tsp/final/clock_ff_n40C_1v95.txt"; do
    [ -s "$file" ] || { echo "excerpts: $file is missing or empty"; exit 1; }
done
runs="func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95"
for run in $runs; do
    for kind in summary classes; do
        [ -s "$build/checks/flat_timing/$run.$kind" ] || { echo "excerpts: flat timing $run.$kind is missing"; exit 1; }
    done
done
[ -s "$build/checks/flat_timing/budgets.txt" ] || { echo "excerpts: the budget check's report is missing"; exit 1; }

# Drop the build folder from the sign-off command's "logs in" lines
drop_folder() {
    sed -E 's#(; logs in ).*/(signoff/[^/ ]+)$#\1\2#'
}

# Sign-off run
echo "excerpts: writing $out/signoff_clean.txt"
{
    echo "make signoff from a clean checkout"
    grep -E "^(make signoff|commit|started|finished)" "$make_log" || true
    echo
    for level in tsp_quarter tsp; do
        grep -E "^(signoff [0-9]|PASS|FAIL|N/A|OPEN|SIGNOFF)" "$build/signoff/$level.log" | drop_folder
        echo
    done
    grep -E "^signoff: " "$make_log" || echo "excerpts: no check results in $make_log"
} > "$out/signoff_clean.txt"
grep -q "^signoff: [0-9]* minutes" "$out/signoff_clean.txt" || { echo "excerpts: no result line of make signoff in $make_log"; exit 1; }
grep -q "^SIGNOFF" "$out/signoff_clean.txt" || { echo "excerpts: no verdict in the sign-off logs"; exit 1; }

# H-tree taps and ghost paths at the signed-off layout
echo "excerpts: writing $out/htree.txt"
{
    echo "Taps and ghost paths of the routed top, with the partitions' timing views (make final-tsp, flow/tsp_clock_report.tcl)"
    for corner in ss_100C_1v60 ff_n40C_1v95; do
        echo
        sed -n '/^Corner /,/^tap spread/p' "$build/tsp/final/clock_$corner.txt"
        echo
        sed -n '/^from /,$p' "$build/tsp/final/clock_$corner.txt"
    done
} > "$out/htree.txt"

# Flat timing summaries, classes and budgets
echo "excerpts: writing $out/flat_timing.txt"
{
    echo "Flat timing of the top with its four partitions on extracted parasitics (make flat-timing, scripts/flat_timing.tcl)"
    for run in $runs; do
        echo
        echo "== $run"
        grep -E "^(setup_wns|setup_tns|hold_wns|hold_tns|unconstrained_endpoints|unclocked_registers|clock_flops|clock_insertion|clock_skew|tap_spread_late|tap_spread_early|ghost_hold_wns|port_groups_timed) " \
            "$build/checks/flat_timing/$run.summary"
        echo
        cut -c1-41 "$build/checks/flat_timing/$run.classes"
    done
    echo
    echo "== port budgets (checks/flat_timing/budgets.txt)"
    grep -v "not timed" "$build/checks/flat_timing/budgets.txt" | sed -E 's#^(slow|fast)( corner figures ).*/#\1\2#'
} > "$out/flat_timing.txt"
echo "excerpts: done"
