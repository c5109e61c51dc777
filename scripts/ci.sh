#!/usr/bin/env bash
# ============================================================================
# ci.sh   CI and whole sign-off steps with their summary
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

CI_DIR=build/ci
passed=0
failed=0
failures=()
timings=()

# Verdict and wall time of one step, for the summary
count() {
    local name=$1 chain=$2 verdict=$3 seconds=$4
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
    timings+=("$(printf '%-16s %-15s %-5s %6d s' "$name" "$chain" "$verdict" "$seconds")")
}

# One timed step
step() {
    local name=$1
    shift
    local start=$SECONDS verdict=FAIL
    echo "=== $name: $* (started $(date +%T))"
    "$@" && verdict=PASS
    echo "=== $name: $verdict in $((SECONDS - start)) s"
    count "$name" - "$verdict" $((SECONDS - start))
}

# ----------------------------------------------------------------------------
# CI chains
# ----------------------------------------------------------------------------

# The two chains share only the sources and the updated kit, and CI runs
# them side by side, one make job each at THREADS
FUNCTION_STEPS=(
    "model      make model_check"
    "signoff    make signoff_function"
    "threshold  make signoff_threshold"
    "record     make signoff_record"
    "xcheck     make xcheck"
    "fourstate  make four_state"
    "lanes      make bench_lanes"
    "probes     make probe_faults"
)

IMPLEMENTATION_STEPS=(
    "synthesis  make synth"
    "equiv      make equiv"
    "layout     make route"
    "route      make check_route check_route_faults"
    "floorplan  make check_routed"
    "routed     make equiv_routed"
    "scan       make scan_check"
    "early      make early"
    "kit        make kit kit_eco check_eco check_eco_faults check_routed_eco scan_check_eco"
)

# ----------------------------------------------------------------------------
# Whole sign-off chains
# ----------------------------------------------------------------------------

# Whole runs take the cores that the checks' chain leaves, one at a time
SIGNOFF_JOBS=11

SIGNOFF_STEPS=(
    "signoff            signoff run signoff/aoa.toml --release -j $SIGNOFF_JOBS"
    "signoff_eco        signoff run signoff/aoa_eco.toml --release -j $SIGNOFF_JOBS"
    "signoff_threshold  signoff run signoff/aoa_threshold_eco.toml --release -j $SIGNOFF_JOBS"
    "signoff_record     signoff run signoff/aoa_record_eco.toml --release -j $SIGNOFF_JOBS"
)

CHECK_STEPS=(
    "route              make check_route check_route_faults"
    "floorplan          make check_routed"
    "routed             make equiv_routed"
    "scan               make scan_check"
    "xcheck             make xcheck"
    "clocks             make clock_report"
    "floorplan_eco      make check_routed_eco"
    "scan_eco           make scan_check_eco"
    "clocks_eco         make clock_report_eco"
    "handoff_faults     make check_handoff_faults"
    "routed_threshold   make threshold_equiv_routed"
    "floorplan_threshold make threshold_check_routed"
    "scan_threshold     make threshold_scan_check"
    "clocks_threshold   make threshold_clock_report"
    "change_threshold   make threshold_clock_change"
    "routed_record      make record_equiv_routed"
    "floorplan_record   make record_check_routed"
    "scan_record        make record_scan_check"
    "clocks_record      make record_clock_report"
    "change_record      make record_clock_change"
    "faults_record      make record_check_faults record_map_faults"
)

# Steps of one chain in turn. Each step's output is kept in its own log and
# printed whole when the step ends, under a lock, so that the two chains'
# outputs never interleave.
chain() {
    local chain=$1 begin=$SECONDS entry name action start verdict seconds
    shift
    for entry in "$@"; do
        read -r name action <<< "$entry"
        start=$SECONDS
        verdict=FAIL
        echo "=== $name: started $(date +%T) in the $chain chain"
        $action > "$CI_DIR/$name.log" 2>&1 && verdict=PASS
        seconds=$((SECONDS - start))
        {
            flock 9
            echo "=== $name: $action"
            cat "$CI_DIR/$name.log"
            echo "=== $name: $verdict in $seconds s"
            echo "$name $verdict $seconds" >> "$CI_DIR/results"
        } 9> "$CI_DIR/lock"
    done
    echo "=== $chain chain: done at $(date +%T), $((SECONDS - begin)) s"
}

# Verdicts of one chain's steps. A step that left none, in a chain that
# died, has failed.
tally() {
    local chain=$1 entry name action verdict seconds
    shift
    for entry in "$@"; do
        read -r name action <<< "$entry"
        if ! read -r _ verdict seconds < <(grep "^$name " "$CI_DIR/results"); then
            echo "=== $name: no verdict, the $chain chain stopped before it"
            verdict=FAIL
            seconds=0
        fi
        count "$name" "$chain" "$verdict" "$seconds"
    done
}

case "${1:-ci}" in
    ci)
        rm -rf "$CI_DIR"
        mkdir -p "$CI_DIR"
        touch "$CI_DIR/results"

        # Both chains read the updated kit, so it is built before they start
        step kit_update make kit

        if [ "$failed" -eq 0 ]; then
            chain function "${FUNCTION_STEPS[@]}" &
            function_pid=$!
            chain implementation "${IMPLEMENTATION_STEPS[@]}" &
            implementation_pid=$!
            wait "$function_pid"
            wait "$implementation_pid"
        else
            # Both chains would then try to build the kit at once, so they
            # run in turn
            chain function "${FUNCTION_STEPS[@]}"
            chain implementation "${IMPLEMENTATION_STEPS[@]}"
        fi

        tally function "${FUNCTION_STEPS[@]}"
        tally implementation "${IMPLEMENTATION_STEPS[@]}"
        ;;

    # The whole sign-off from a clean checkout. The frozen block, the kit
    # update ECO and the threshold ECO with its hand-off views are built in
    # turn, since each starts from the one before. The three whole sign-off
    # runs then follow one another in one chain, while the project's own
    # checks run in the other.
    signoff)
        rm -rf "$CI_DIR"
        mkdir -p "$CI_DIR"
        touch "$CI_DIR/results"

        step layout      make route gds
        step kit         make kit kit_eco check_eco check_eco_faults kit_eco_gds
        step threshold   make threshold_synth threshold_equiv threshold_eco threshold_gds threshold_check
        step record      make record_synth record_equiv record_eco record_gds record_check
        step handoff     make -j2 handoff check_handoff

        chain signoff "${SIGNOFF_STEPS[@]}" &
        signoff_pid=$!
        chain checks "${CHECK_STEPS[@]}" &
        checks_pid=$!
        wait "$signoff_pid"
        wait "$checks_pid"

        tally signoff "${SIGNOFF_STEPS[@]}"
        tally checks "${CHECK_STEPS[@]}"
        ;;

    *)
        echo "usage: scripts/ci.sh [ci|signoff]"
        exit 2
        ;;
esac

echo
printf '%-16s %-15s %-5s %8s\n' step chain state "wall"
printf '%s\n' "${timings[@]}"
echo "wall time: $SECONDS s ($((SECONDS / 60)) min $((SECONDS % 60)) s)"
for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
