#!/usr/bin/env bash
# Four-state reset check of tsp
set -u
cd "$(dirname "$0")/.."

out=$1
shift
simulate=${SIMULATE_LIST:?SIMULATE_LIST must give the simulator command}
models=${CELL_MODELS:?CELL_MODELS must name the cell models}
bench=tests/cases/reset_xcheck_tb.sv
mkdir -p "$out"

# Check the inputs
for file in "$@" $models tb/macros/*.v "$bench"; do
    if [ ! -f "$file" ]; then
        echo "reset xcheck: FAIL $file is missing"
        exit 1
    fi
done

# List the RTL, the SRAM models, the cells of the clock gates and the bench
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    printf '%s\n' $models
    printf '%s\n' "$@" tb/macros/*.v "$bench"
} > "$out/files.f"
echo "reset xcheck: $# RTL files, bench $bench"

# Run and show the bench's own lines
start=$(date +%s)
status=0
command=${simulate//\{files\}/$out/files.f}
command=${command//\{top\}/reset_xcheck_tb}
$command > "$out/reset_xcheck.log" 2>&1 || status=$?
grep "^reset xcheck:" "$out/reset_xcheck.log"

# Pass only on a clean exit with the bench's own pass line
if [ "$status" -ne 0 ]; then
    echo "reset xcheck: FAIL the simulation exited with $status after $(( $(date +%s) - start )) s, see $out/reset_xcheck.log"
    exit 1
fi
if ! grep -qx "reset xcheck: PASS" "$out/reset_xcheck.log"; then
    echo "reset xcheck: FAIL the bench did not report a pass, see $out/reset_xcheck.log"
    exit 1
fi
echo "reset xcheck: done in $(( $(date +%s) - start )) s"
