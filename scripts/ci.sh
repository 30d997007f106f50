#!/usr/bin/env bash
# Runs each check of the continuous integration and ends with the count. The checks run in seven lanes side by
# side, each lane on a core set of its own where the machine has enough cores; a lane's checks run in order.
# Lanes share no target that is built during the run: what they share is built first, alone, and a lane that
# reads what another builds waits for that check's result (an entry "after:CHECK"). An entry "CHECK+LANE"
# runs on its lane's cores and those of LANE, which has ended by then or nearly. A failure does not stop its
# lane; the checks that wait for a failed one fail unrun.
#
# Left out, with the reason: the released cluster's bench with coverage (make bench-cluster-release). Its
# RTL and bench are those of release 1.0.1, whose sign-off ran them with mutants, and release-sources-check
# holds them to their sums; the ECO cluster's bench runs the same twelve runs on the patched RTL.
set -u
cd "$(dirname "$0")/.."

# built first, alone: the patched copies and the simulator's file lists that several lanes read
prologue=(
    ci-sources
)
# the ECO cluster's sign-off bench with coverage and mutants, the longest check
lane_bench=(
    eco-bench
)
# the tile through placement, then its route and views and the cluster through placement, and the
# cluster's early sign-off, whose six timing sessions take the tile bench's cores too
lane_cluster=(
    tile-place
    cluster-place
    cluster-early+tile_bench
)
# the speed grade at 1 GHz: its own checks' fault cases, the tile through placement, then its route and views and
# the cluster through placement, and the cluster's early sign-off, on the layout lane's cores too
lane_grade=(
    g1-outline-extract-fault
    g1-timing-summary-fault
    g1-tile-place
    g1-cluster-place
    g1-cluster-early+layout
)
# the tile's checks on its placement, and the cluster's checks on its placement; the speed grade's tile's
# early sign-off
lane_layout=(
    after:tile-place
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
    after:cluster-place
    cluster-size
    cluster-report
    cluster-check-bumps
    cluster-check-floorplan
    cluster-check-floorplan-fault
    after:g1-tile-place
    g1-tile-early
)
# the tile's sign-off bench with coverage and mutants
lane_tile_bench=(
    bench-tile
)
# the models and cases of the release and of the ECO, the release's sources, the random-start runs and
# the release bench's internal monitors
lane_models=(
    model-test
    cases-check
    release-sources-check
    release-sources-check-fault
    eco-model-test
    eco-cases-check
    bench-random-start
    bench-monitors
)
# the simulator's runs: four states, the fault runs of the release bench's monitors, the ECO bench's
# monitors with their fault runs, the LIMIT runs, the register accesses that meet a core reset, and the
# workload at each number of vector multipliers
lane_simulation=(
    bench-four-state
    bench-monitors-fault
    eco-bench-monitors
    eco-bench-monitors-fault
    eco-bench-limit
    eco-bench-reset-access
    eco-bench-multipliers
)
lanes=(bench cluster grade layout tile_bench models simulation)
# each lane's share of the cores, in fifteenths
weights=(5 3 2 2 1 1 1)

# core sets, from the cores this process may run on, split by the weights with at least one core a lane and
# the cores that rounding leaves to the bench lane, the longest; below twelve cores every lane has them all,
# since a lane of one core would hold up the flows and benches
allowed=($(python3 -c 'import os; print(" ".join(str(c) for c in sorted(os.sched_getaffinity(0))))'))
cores=${#allowed[@]}
cpus_all=$(IFS=,; echo "${allowed[*]}")
declare -A cpus
if [ "$cores" -ge 12 ]; then
    total=0
    for weight in "${weights[@]}"; do
        total=$(( total + weight ))
    done
    shares=()
    given=0
    for weight in "${weights[@]}"; do
        share=$(( cores * weight / total ))
        [ "$share" -ge 1 ] || share=1
        shares+=("$share")
        given=$(( given + share ))
    done
    shares[0]=$(( shares[0] + cores - given ))
    first=0
    for index in "${!lanes[@]}"; do
        cpus[${lanes[$index]}]=$(IFS=,; echo "${allowed[*]:$first:${shares[$index]}}")
        first=$(( first + shares[index] ))
    done
else
    for lane in "${lanes[@]}"; do
        cpus[$lane]=$cpus_all
    done
fi

mkdir -p build/ci
rm -f build/ci/*.result

# $1: lane name, $2: its cores, then its checks; each check's line goes to build/ci/CHECK.result. The whole
# lane runs pinned to its cores, so that a tool that a target starts without pinning stays on them too.
run_lane() {
    local lane=$1 lane_cpus=$2
    shift 2
    local entry check start status blocked="" waited run_cpus
    for entry in "$@"; do
        check=${entry%%+*}
        run_cpus=$lane_cpus
        if [[ $entry == *+* ]] && [ "${cpus[${entry#*+}]}" != "$lane_cpus" ]; then
            run_cpus="$lane_cpus,${cpus[${entry#*+}]}"
        fi
        if [[ $check == after:* ]]; then
            # wait for another lane's check; until the next wait, nothing runs unless it passed
            waited=${check#after:}
            blocked=""
            start=$(date +%s)
            until [ -f "build/ci/$waited.result" ]; do
                if [ $(( $(date +%s) - start )) -gt 7200 ]; then
                    blocked="$waited gave no result in two hours"
                    break
                fi
                sleep 5
            done
            if [ -z "$blocked" ] && ! grep -q "^pass" "build/ci/$waited.result"; then
                blocked="$waited failed"
            fi
            continue
        fi
        start=$(date +%s)
        if [ -n "$blocked" ]; then
            echo "not run: $blocked" > "build/ci/$check.log"
            status=FAIL
        elif CPUS=$run_cpus taskset -c "$run_cpus" make --no-print-directory "$check" > "build/ci/$check.log" 2>&1; then
            status=pass
        else
            status=FAIL
        fi
        echo "$status  $check  $(( $(date +%s) - start )) s  ($lane, cores $run_cpus)" > "build/ci/$check.result"
    done
}

started=$(date +%s)
run_lane prologue "$cpus_all" "${prologue[@]}"
checks=("${prologue[@]}")
for lane in "${lanes[@]}"; do
    declare -n list="lane_$lane"
    run_lane "$lane" "${cpus[$lane]}" "${list[@]}" &
    for check in "${list[@]}"; do
        [[ $check == after:* ]] || checks+=("${check%%+*}")
    done
    unset -n list
done
wait

passed=0
failed=0
failures=()
for check in "${checks[@]}"; do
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
