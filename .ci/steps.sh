#!/usr/bin/env bash
# ==============================================================================
# steps.sh
# CI steps in two lanes with a pass and fail count
# ==============================================================================

set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Thread counts are pinned so that a run repeats exactly: the function lane
# and the flow lane together take 14 of the machine's 15 cores. The flow lane
# sets CI's time, since the function lane ends in under half of it.
function_jobs=4
flow_cores=10
started=$SECONDS

# Each step writes its verdict and time to build/ci/NAME.result.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "pass $((SECONDS - start))" > build/ci/$name.result
    else
        echo "FAIL $((SECONDS - start))" > build/ci/$name.result
    fi
}

# ------------------------------------------------------------------------------
# Function lane: bench, mutants, coverage and own checks
# ------------------------------------------------------------------------------

function_lane() {
    step bench        make bench JOBS=$function_jobs
    step mutants      make mutants JOBS=$function_jobs
    step coverage     make coverage JOBS=$function_jobs
    step own-checks   make own-checks
}

# ------------------------------------------------------------------------------
# Flow lane: placement, then its check, scan shift and early sign-off
# ------------------------------------------------------------------------------

# CI places without timing-driven global placement, in a folder of its own,
# because the timing-driven run takes over half an hour of the time budget.
# It runs the same scripts, constraints and checks; make and make signoff
# place timing-driven.
ci_flow=(FLOW_WORK="$PWD/build/ci_flow" FLOW_ARGS=GPL_TIMING_DRIVEN=0 FLOW_CORES=$flow_cores)

# The placed database is taken as made (-o place) by the steps after it,
# which run side by side.
flow_lane() {
    step place make place "${ci_flow[@]}" FLOW_PLACE_CHECK=0
    if grep -q '^pass' build/ci/place.result; then
        step place-check make flow-check "${ci_flow[@]}" &
        step scan-shift  make scan-shift "${ci_flow[@]}" &
        step early       make -o place early "${ci_flow[@]}" JOBS=$function_jobs &
        wait
    else
        for name in place-check scan-shift early; do
            echo "FAIL 0 (placement failed)" > build/ci/$name.result
        done
    fi
}

# Both lanes read the approved-cell list, so it is made once before them.
step cells make build/cells/dont_use.txt

function_lane &
flow_lane &
wait

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

passed=0
failed=0
failures=()
for name in cells bench mutants coverage own-checks place place-check scan-shift early; do
    verdict=FAIL seconds="?" rest="(no result)"
    [ ! -f build/ci/$name.result ] || read -r verdict seconds rest < build/ci/$name.result
    log=build/ci/$name.log
    echo "== $name: $verdict ($seconds s) $rest"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        [ ! -f "$log" ] || tail -n 40 "$log" | sed 's/^/   | /'
    fi
    [ ! -f "$log" ] || grep -E '^SIGNOFF ' "$log" | tail -n 1 | sed 's/^/   /'
done

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
