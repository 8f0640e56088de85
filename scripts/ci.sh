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

misses=0

# An own check that signoff/pending lists as 'own:NAME' is a known miss: it
# still runs and prints, and fails CI only once it passes, so that the row
# is removed.
listed() {
    grep -q "^own:$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
    local name=$1
    shift
    local log=build/ci_$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log" 2>&1; then
        if listed "$name"; then
            failed=$((failed + 1))
            failures="$failures $name"
            echo "--- $name passed in $((SECONDS - start)) s, but signoff/pending lists it as a miss"
        else
            passed=$((passed + 1))
            echo "--- $name passed in $((SECONDS - start)) s"
        fi
    elif listed "$name"; then
        misses=$((misses + 1))
        echo "--- $name failed in $((SECONDS - start)) s, a miss listed in signoff/pending; last lines of $log:"
        tail -8 "$log"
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

# The ECO revision's bench on its patched sources, and its refusal of the
# base RTL
step eco_bench make -j3 eco-bench
step eco_bench_faults make test-eco-bench

# Full-size flow through detailed routing and the GDS
step flow make final gds

# The layout's sign-off checks: unconstrained endpoints, constraints that
# match nothing, macros, supplies, opens, router violations and slack. A miss
# passes only where signoff/pending lists it.
step layout signoff run signoff/atl.toml --only constrained,sdc,exceptions,macros,grid,routing,slack --out build/signoff-layout

# The ECO revision on the routed base: its layout stage, its layout's
# sign-off checks with the frozen base and the goals (the bench and the
# placement give their figures), equivalence and the own checks
step eco make eco
step eco_route make check-eco-route
step eco_route_faults make test-check-eco-route
step eco_splice_faults make test-eco-splice
step eco_spare_faults make test-eco-spare
step masks make mask-diff
step masks_faults make test-mask-diff
step eco_layout signoff run signoff/atl_eco.toml --only bench,placement,constrained,sdc,exceptions,macros,grid,routing,slack,frozen,goals --out build/signoff-eco-layout
step eco_equiv make equiv-eco
step eco_equiv_faults make test-equiv-eco
step clock_eco make check-clock-eco
step clock_eco_faults make test-clock-report-eco
step loop_delay_eco make check-loop-delay-eco
step loop_delay_eco_faults make test-check-loop-delay-eco
step tm2_eco make check-tm2-eco
step xcheck_eco make xcheck-eco
step scan_eco make scan-check-eco
step reset_timing_eco make -j2 reset-timing-eco

# Equivalence of the routed netlist against the RTL
step equiv make equiv NETLIST=build/atl/final.v
step equiv_faults make test-equiv

# Own checks, each with its bad input
step floorplan make check-floorplan
step floorplan_faults make test-check-floorplan
step clock make check-clock
step clock_faults make test-clock-report
step loop_delay make check-loop-delay
step loop_delay_faults make test-check-loop-delay
step tm2 make check-tm2
step tm2_faults make test-check-tm2
step trees make check-trees
step trees_faults make test-check-trees
step spares make check-spares
step spares_faults make test-check-spares
step views make check-views-all
step views_faults make test-check-views
step manifest make check-manifest-all
step manifest_faults make test-check-manifest
step rebuilt signoff run signoff/atl.toml --only rebuilt --out build/signoff-rebuilt
step rebuilt_eco signoff run signoff/atl_eco.toml --only rebuilt --out build/signoff-rebuilt-eco
step early make early
step xcheck make xcheck
step scan make scan-check
step reset_timing make -j2 reset-timing
step reset_timing_faults make test-reset-timing

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed, $misses listed misses"
[ "$failed" -eq 0 ]
