#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        echo "== $name: passed"
        passed=$((passed + 1))
    else
        echo "== $name: FAILED"
        failed=$((failed + 1))
        missed+=("$name")
    fi
}

# Check the sign-off verdict of a partial run
signoff_partial() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ]
}

mkdir -p build/ci

step technology make --no-print-directory test-tech test-scripts
step set-up make --no-print-directory platform macro-power-views
# The 1.0 GHz grade's flow through global placement runs beside the steps below, in its own
# build folder, and counts as a step once it ends
echo "== flow-fast: make --no-print-directory GRADE=fast ci-flow (beside the next steps, log in build/ci/flow-fast.log)"
make --no-print-directory GRADE=fast ci-flow > build/ci/flow-fast.log 2>&1 &
fast_pid=$!

step function signoff_partial signoff/fmu.toml build/ci/function --only lock,design,bench,coverage,mutants
step flow make --no-print-directory ci-flow
step floorplan-cases make --no-print-directory test-floorplan
step reset-window make --no-print-directory reset-window-proof
step power-up make --no-print-directory reset-xcheck power-up-starts

fast_done() {
    wait "$fast_pid"
    local status=$?
    grep -E "^(Design check|Floorplan check|Equivalence|PASS|FAIL|OPEN|SIGNOFF)|: FAIL" build/ci/flow-fast.log
    [ "$status" -eq 0 ] || tail -20 build/ci/flow-fast.log
    return "$status"
}
step flow-fast fast_done

if [ "$failed" -gt 0 ]; then
    echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
