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
step xcheck     make xcheck
step fourstate  make four_state
step synthesis  make synth
step equiv      make equiv
step layout     make route
step route      make check_route
step floorplan  make check_floorplan CHECK_DEF=build/aoa/final/aoa_top.def
step routed     make equiv_routed
step scan       make scan_check
step early      make early

echo
for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
