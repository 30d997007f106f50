#!/usr/bin/env bash
# Runs each check of the continuous integration and ends with the count. The checks run in three lanes side
# by side, each lane on a core set of its own where the machine has enough cores; a lane's checks run in order
# and the lanes share no target that is built during the run (what they share is built first, alone). A
# failure does not stop its lane.
set -u
cd "$(dirname "$0")/.."

# built first, alone: the patched copies that the bench and simulation lanes both read
prologue=(
    eco-sources
)
# the sign-off bench, coverage and mutants of the ECO cluster, the released cluster's bench and coverage,
# and the ECO's LIMIT runs in four states
lane_bench=(
    eco-bench
    bench-cluster-release
    eco-bench-limit
)
# the models, the cases, the release's sources, the tile's sign-off bench and the simulator's own runs
lane_simulation=(
    model-test
    cases-check
    release-sources-check
    release-sources-check-fault
    eco-model-test
    eco-cases-check
    bench-tile
    bench-four-state
    bench-random-start
    bench-monitors
    bench-monitors-fault
    eco-bench-monitors
    eco-bench-monitors-fault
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

# core sets, from the cores this process may run on: 2/5 of them for the bench lane, the rest split between
# the other two; with fewer than six cores every lane has them all
allowed=($(python3 -c 'import os; print(" ".join(str(c) for c in sorted(os.sched_getaffinity(0))))'))
cores=${#allowed[@]}
# $1, $2: first and last index into the allowed cores; prints them as a list for taskset
core_list() {
    local list="" index
    for (( index = $1; index <= $2; index++ )); do
        list+="${list:+,}${allowed[$index]}"
    done
    echo "$list"
}
cpus_all=$(core_list 0 $(( cores - 1 )))
if [ "$cores" -ge 6 ]; then
    bench_end=$(( cores * 2 / 5 - 1 ))
    simulation_end=$(( bench_end + (cores - bench_end - 1) / 2 ))
    cpus_bench=$(core_list 0 $bench_end)
    cpus_simulation=$(core_list $(( bench_end + 1 )) $simulation_end)
    cpus_layout=$(core_list $(( simulation_end + 1 )) $(( cores - 1 )))
else
    cpus_bench=$cpus_all
    cpus_simulation=$cpus_all
    cpus_layout=$cpus_all
fi

mkdir -p build/ci
rm -f build/ci/*.result

# $1: lane name, $2: its cores, then its checks; each check's line goes to build/ci/CHECK.result
run_lane() {
    local lane=$1 cpus=$2
    shift 2
    local check start status
    for check in "$@"; do
        start=$(date +%s)
        if CPUS=$cpus make --no-print-directory "$check" > "build/ci/$check.log" 2>&1; then
            status=pass
        else
            status=FAIL
        fi
        echo "$status  $check  $(( $(date +%s) - start )) s  ($lane, cores $cpus)" > "build/ci/$check.result"
    done
}

started=$(date +%s)
run_lane prologue "$cpus_all" "${prologue[@]}"
run_lane bench "$cpus_bench" "${lane_bench[@]}" &
run_lane simulation "$cpus_simulation" "${lane_simulation[@]}" &
run_lane layout "$cpus_layout" "${lane_layout[@]}" &
wait

passed=0
failed=0
failures=()
for check in "${prologue[@]}" "${lane_bench[@]}" "${lane_simulation[@]}" "${lane_layout[@]}"; do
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
echo "$passed passed, $failed failed in $(( $(date +%s) - started )) s on $cores cores"
[ "$failed" -eq 0 ]
