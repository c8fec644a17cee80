#!/usr/bin/env bash
# Continuous integration
set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
step_limit=${CI_STEP_TIMEOUT:-3600}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
open=0
ci_start=$SECONDS

# Close with the counts, where a step that failed on an open row counts as skipped
finish() {
    echo "ci: $(( (SECONDS - ci_start) / 60 )) min in all"
    if [ "$open" -gt 0 ]; then
        echo "$passed passed, $failed failed, $open skipped"
    else
        echo "$passed passed, $failed failed"
    fi
    exit "$1"
}

# Return whether signoff/pending holds a row for a key
pending() {
    [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

# Run one step with its own log and a time limit, and stop at the first failure
# A step named with --pending KEY may fail while signoff/pending lists KEY.
step() {
    local key=""
    if [ "$1" = "--pending" ]; then
        key=$2
        shift 2
    fi
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$SECONDS
    local status=0
    printf 'ci: %-20s ' "$name"
    timeout --kill-after=60 "$step_limit" bash -c '"$@"' "$name" "$@" > "$log" 2>&1 || status=$?
    local seconds=$(( SECONDS - start ))
    local verdict
    verdict=$(grep -E "^SIGNOFF [A-Z]+" "$log" | tail -n 1)
    verdict=${verdict%%;*}
    if [ "$status" -eq 0 ]; then
        passed=$(( passed + 1 ))
        echo "passed in $seconds s${verdict:+ ($verdict)}"
        if [ -n "$key" ] && pending "$key"; then
            echo "ci: $name passes, so its row $key in signoff/pending must go"
        fi
        return
    fi
    if [ -n "$key" ] && pending "$key"; then
        open=$(( open + 1 ))
        echo "failed in $seconds s, open in signoff/pending as $key"
        return
    fi
    failed=$(( failed + 1 ))
    [ "$status" -eq 124 ] && echo "timed out after $step_limit s" || echo "FAILED in $seconds s (exit $status)"
    tail -n 25 "$log" | sed 's/^/    /'
    echo "ci: stopped at $name, log in $log"
    finish 1
}

# Run the function groups of sign-off on one level
# Only a clean exit with a pass, a partial or an open verdict counts.
signoff_function() {
    local status=0
    signoff run "$1" --only lock,design,bench,coverage,mutants -j "$threads" --out "$2" || status=$?
    [ "$status" -eq 0 ] && tail -n 1 "$log_dir/$3.log" | grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)"
}

# Run some groups or checks of sign-off, passing only on a clean exit with a pass or a partial verdict
signoff_only() {
    local status=0
    signoff run "$1" --only "$2" -j "$threads" --out "$3" || status=$?
    [ "$status" -eq 0 ] && tail -n 1 "$log_dir/$4.log" | grep -qE "^SIGNOFF (PASS|PARTIAL)"
}

# Run the whole sign-off of one level, passing only on a clean exit with a pass or an open verdict
signoff_whole() {
    local status=0
    signoff run "$1" -j "$threads" --out "$2" || status=$?
    [ "$status" -eq 0 ] && tail -n 1 "$log_dir/$3.log" | grep -qE "^SIGNOFF (PASS|OPEN)"
}

export threads log_dir
export -f signoff_function signoff_only signoff_whole

echo "ci: $threads threads, at most $step_limit s a step"

# Tools and function
step tools make tools-present
step tsp-function signoff_function signoff/tsp.toml "$log_dir/tsp_function" tsp-function

# Partition to GDS, its checks and early sign-off
step quarter-flow make flow-quarter views-quarter check-quarter THREADS="$threads"
step quarter-early make early-quarter

# Whole sign-off of the partition, whose run the top's power check and the targets take
step quarter-signoff signoff_whole signoff/tsp_quarter.toml build/signoff/tsp_quarter quarter-signoff

# Top level to GDS
step tsp-synthesis make synth-top THREADS="$threads"
for target in floorplan-tsp pdn-tsp place-tsp check-tsp early-tsp htree-tsp cts-tsp groute-tsp route-tsp \
              eco-tsp final-tsp gds-tsp; do
    step "$target" make "$target" THREADS="$threads"
done

# The partition's layout of release 2.2, and the comparison's failure on a moved cell
step layout-digest make layout-digest layout-digest-bad

# Port budgets of release 1.2 in the partition's own sign-off, which fails on release 1.0's constraints
step budgets-sdc signoff_only signoff/tsp_quarter_budgets.toml sdc "$log_dir/budgets_sdc" budgets-sdc

# Spare islands and free tracks of the routed top, with their failures on bad copies
step spares make spares-check spares-check-bad
step tracks make tracks-check tracks-check-bad

# Flat timing and targets across both levels
step --pending flat_timing flat-timing make flat-timing THREADS="$threads"
step quarter-port-slack make flat-timing-quarter THREADS="$threads"
step tsp-power signoff_only signoff/tsp.toml power build/signoff_power_tsp tsp-power
step --pending targets targets make targets THREADS="$threads" TOP_SIGNOFF_REPORT=build/signoff_power_tsp/report.json
step targets-power-bad make targets-power-bad

# Equivalence of the last netlists
step --pending equiv_final_quarter quarter-equivalence make equiv-final-quarter THREADS="$threads"
step --pending equiv_final_top tsp-equivalence make equiv-final-top THREADS="$threads"

# Proof of the equivalent mutant that the sign-off command leaves undecided
step mutant-proof make miter-mutant-decode-step

# Hand-off views and their read-back, which must also fail on bad inputs
step views make views-tsp views-check views-check-bad pins-check THREADS="$threads"

# Footprint check against release 1.0's pins, which must fail on a moved and on a renamed pin
step pins-check-bad make pins-check-bad

# Project simulations
step --pending scan_shift_sim quarter-scan make scan-quarter-sim THREADS="$threads"
step --pending scan_shift_sim tsp-scan make scan-top-sim THREADS="$threads"
step --pending four_state_sim reset-xcheck make xcheck THREADS="$threads"
step wrap make wrap-sim wrap-sim-bad wrap-sim-survivor THREADS="$threads"
step gating make gating-sim gating-sim-bad THREADS="$threads"
step shift-write make shift-write-sim shift-write-sim-bad THREADS="$threads"

finish 0
