#!/usr/bin/env bash
# runs each check of the continuous integration, goes on after a failure, and ends with the count
set -u
cd "$(dirname "$0")/.."

checks=(
    model-test
    cases-check
    release-sources-check
    release-sources-check-fault
    eco-sources
    eco-model-test
    eco-cases-check
    eco-bench-limit
    bench-cluster-release
    eco-bench
    bench-tile
    bench-four-state
    bench-random-start
    bench-monitors
    bench-monitors-fault
    tile-place
    tile-size
    size-fault
    tile-report
    tile-check-floorplan
    tile-check-floorplan-fault
    tile-flow-faults
    tile-early
    tile-equiv
    tile-vt-mix
    tile-vt-mix-fault
    tile-scan-shift
    tile-scan-shift-fault
    cluster-place
    cluster-size
    cluster-report
    cluster-check-bumps
    cluster-check-floorplan
    cluster-check-floorplan-fault
    cluster-early
)

mkdir -p build/ci
passed=0
failed=0
failures=()
for check in "${checks[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "$check" > "build/ci/$check.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $check  $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$check")
        echo "FAIL  $check  $(( $(date +%s) - start )) s"
        tail -n 25 "build/ci/$check.log" | sed 's/^/      /'
    fi
done

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
