#!/usr/bin/env bash
# Every CI step runs; the last line counts passed and failed steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

step model          make model-test
step cases          make cases-check
step unit-benches   make unit-test
step guard-benches  make guard-test
step engine-bench   make core-test
step signoff-bench  make bench-signoff
step eco-bench      make eco-bench-signoff
step eco-flow       make eco-flow-ci eco-early
step whitebox       make check-whitebox
step flow           make flow-ci
step own-checks     make checks
step signoff-early  make early
step grade-bench    make grade-bench-signoff
step grade-tests    make grade-test
step grade-flow     make grade-flow-ci
step grade-early    make grade-early
step metal-bench    make metal-bench-signoff
step metal-tests    make metal-test METAL_TEST_PERIODS=6.510
step metal-flow     make metal-flow-ci metal-early
step power-tests    make power-test power-bench-signoff POWER_TEST_PERIODS=6.510
step power-flow     make power-flow-ci power-early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
