#!/usr/bin/env bash
# ============================================================================
# ci.sh   CI and whole sign-off steps with their summary
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
timings=()

# One timed step
step() {
    local name=$1
    shift
    local start=$SECONDS verdict
    echo "=== $name: $* (started $(date +%T))"
    if "$@"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
        failures+=("$name")
    fi
    local seconds=$((SECONDS - start))
    echo "=== $name: $verdict in $seconds s"
    timings+=("$(printf '%-16s %-5s %6d s' "$name" "$verdict" "$seconds")")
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
        step route      make check_route check_route_faults
        step floorplan  make check_routed
        step routed     make equiv_routed
        step scan       make scan_check
        step early      make early
        step kit        make kit kit_eco check_eco check_eco_faults check_routed_eco scan_check_eco
        ;;

    # The whole sign-off of the frozen block from its sources with the
    # project's own checks, then the kit update ECO, its hand-off views and
    # its whole sign-off with the same checks
    signoff)
        step layout      make route gds
        step signoff     signoff run signoff/aoa.toml --release
        step route       make check_route check_route_faults
        step floorplan   make check_routed
        step routed      make equiv_routed
        step scan        make scan_check
        step xcheck      make xcheck
        step clocks      make clock_report
        step kit         make kit kit_eco check_eco check_eco_faults kit_eco_gds
        step handoff     make -j2 handoff check_handoff
        step handoff_faults make check_handoff_faults
        step signoff_eco signoff run signoff/aoa_eco.toml --release
        step floorplan_eco make check_routed_eco
        step scan_eco    make scan_check_eco
        step clocks_eco  make clock_report_eco
        ;;

    *)
        echo "usage: scripts/ci.sh [ci|signoff]"
        exit 2
        ;;
esac

echo
printf '%s\n' "${timings[@]}"
echo "wall time: $SECONDS s ($((SECONDS / 60)) min $((SECONDS % 60)) s)"
for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
