#!/usr/bin/env bash
# ============================================================================
# ci.sh   CI and whole sign-off steps with their summary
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

case "${1:-ci}" in
    ci)
        step model      make model_check
        step signoff    make signoff_function
        step xcheck     make xcheck
        step fourstate  make four_state
        step lanes      make bench_lanes
        step probes     make probe_faults
        step synthesis  make synth
        step equiv      make equiv
        step layout     make route
        step route      make check_route
        step floorplan  make check_routed
        step routed     make equiv_routed
        step scan       make scan_check
        step early      make early
        step kit        make kit kit_eco check_eco check_eco_faults
        ;;

    # The whole sign-off of the block from its sources, then the project's
    # own checks of what the command does not measure
    signoff)
        step layout     make route gds
        step signoff    signoff run signoff/aoa.toml
        step route      make check_route
        step floorplan  make check_routed
        step routed     make equiv_routed
        step scan       make scan_check
        step xcheck     make xcheck
        step clocks     make clock_report
        step kit        make kit kit_eco check_eco check_eco_faults kit_eco_gds
        ;;

    *)
        echo "usage: scripts/ci.sh [ci|signoff]"
        exit 2
        ;;
esac

echo
for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
