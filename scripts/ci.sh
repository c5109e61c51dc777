#!/usr/bin/env bash
# ============================================================================
# ci.sh   Continuous integration steps and their summary
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        echo "=== $name: PASS"
        passed=$((passed + 1))
    else
        echo "=== $name: FAIL"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

step model      make model_check
step signoff    make signoff_function
step synthesis  make synth
step equiv      make equiv
step layout     make place
step floorplan  make check_floorplan
step early      make early

echo
for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
