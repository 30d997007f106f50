#!/usr/bin/env bash
# runs each check of the continuous integration in three lanes side by side on the same cores, goes on after a failure,
# and ends with the count; a lane's checks run in order, since some need the one before
set -u
cd "$(dirname "$0")/.."

# the sign-off's bench with coverage: the released cluster's, the ECO cluster's with its mutants, the tile's
lane_signoff_bench=(
    bench-cluster-release
    eco-bench
    bench-tile
)
# the model, the cases and the simulator's own runs of the bench
lane_simulation=(
    model-test
    cases-check
    release-sources-check
    release-sources-check-fault
    eco-model-test
    eco-bench-limit
    bench-four-state
    bench-random-start
    bench-monitors
    bench-monitors-fault
)
# both levels' flows through placement and their checks
lane_layout=(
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
rm -f build/ci/*.result

# $1: lane name, then its checks; each check's line goes to build/ci/CHECK.result
run_lane() {
    local lane=$1
    shift
    local check start status
    for check in "$@"; do
        start=$(date +%s)
        if make --no-print-directory "$check" > "build/ci/$check.log" 2>&1; then
            status=pass
        else
            status=FAIL
        fi
        echo "$status  $check  $(( $(date +%s) - start )) s  ($lane)" > "build/ci/$check.result"
    done
}

started=$(date +%s)
# the ECO's patched sources, which two lanes read, are made once before the lanes start
run_lane prelude eco-sources
run_lane signoff_bench "${lane_signoff_bench[@]}" &
run_lane simulation "${lane_simulation[@]}" &
run_lane layout "${lane_layout[@]}" &
wait

passed=0
failed=0
failures=()
for check in eco-sources "${lane_signoff_bench[@]}" "${lane_simulation[@]}" "${lane_layout[@]}"; do
    if [ ! -f "build/ci/$check.result" ]; then
        echo "FAIL  $check  (no result)"
        failed=$((failed + 1))
        failures+=("$check")
        continue
    fi
    cat "build/ci/$check.result"
    if grep -q "^pass" "build/ci/$check.result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$check")
        tail -n 25 "build/ci/$check.log" | sed 's/^/      /'
    fi
done

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed in $(( $(date +%s) - started )) s"
[ "$failed" -eq 0 ]
