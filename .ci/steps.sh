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
step own-checks make own-checks

# ------------------------------------------------------------------------------
# Flow through placement, then constraints and taps
# ------------------------------------------------------------------------------

step place      make place
step scan-shift make scan-shift
step early      make early

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
