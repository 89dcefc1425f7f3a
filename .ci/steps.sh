#!/usr/bin/env bash
# ==============================================================================
# steps.sh
# CI steps with a pass and fail count
# ==============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 40 "$log" | sed 's/^/   | /'
    fi
    grep -E '^SIGNOFF ' "$log" | tail -n 1 | sed 's/^/   /'
}

# ------------------------------------------------------------------------------
# Function and own checks
# ------------------------------------------------------------------------------

step bench      make bench
step mutants    make mutants
step coverage   make coverage
step own-checks make own-checks

# ------------------------------------------------------------------------------
# Flow through placement, then constraints and taps
# ------------------------------------------------------------------------------

# CI places without timing-driven global placement, in a folder of its own,
# because the timing-driven run takes over half an hour of the time budget.
# It runs the same scripts, constraints and checks; make and make signoff
# place timing-driven.
ci_flow=(FLOW_WORK="$PWD/build/ci_flow" FLOW_ARGS=GPL_TIMING_DRIVEN=0)

step place      make place "${ci_flow[@]}"
step scan-shift make scan-shift "${ci_flow[@]}"
step early      make early "${ci_flow[@]}"

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
