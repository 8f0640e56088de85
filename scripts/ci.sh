#!/usr/bin/env bash
# ============================================================
# ci.sh
# CI steps with a pass and fail tally
# ============================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci_$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -25 "$log"
    fi
    grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures)" "$log" | head -40 || true
}

# Sign-off of the sources: lock, design, bench, coverage and mutants
step function signoff run signoff/atl.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# Full-size flow as far as it goes, with its own checks
step flow make place cts
step floorplan make check-floorplan
step floorplan_faults make test-check-floorplan
step clock make check-clock
step clock_faults make test-clock-report
step early make early
step xcheck make xcheck
step scan make scan-check

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
