#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
mkdir -p build/ci

# Run one step, report its time and stop at the first failure
step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "ci: $name: started"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        tail -n 30 "build/ci/$name.log"
        echo "ci: $name: failed in $(( $(date +%s) - start )) s, log in build/ci/$name.log"
        echo "$passed passed, $failed failed"
        exit 1
    fi
}

# Accept only a partial, open or passing verdict of a sign-off run
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    tail -n 3 "$log"
    [ "$status" -eq 0 ] && grep -qE "^SIGNOFF (PARTIAL|OPEN|PASS)" "$log"
}

step tools make tools-present
step quarter-function signoff_step build/ci/quarter_function.out signoff/tsp_quarter.toml --only lock,design,bench -j "$jobs" --out build/ci/quarter_function
step tsp-function signoff_step build/ci/tsp_function.out signoff/tsp.toml --only lock,design,bench,mutants -j "$jobs" --out build/ci/tsp_function
step quarter-flow make flow-quarter views-quarter THREADS="$jobs"
step quarter-check make check-quarter
step quarter-early make early-quarter
step tsp-flow make place-tsp THREADS="$jobs"
step tsp-early make early-tsp
step quarter-equivalence make equiv-synth-quarter THREADS="$jobs"
step tsp-equivalence make equiv-synth-top THREADS="$jobs"

echo "$passed passed, $failed failed"
