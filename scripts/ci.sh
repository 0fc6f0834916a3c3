#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/ci/results
rm -rf build/ci
mkdir -p "$results"

# Each step records PASS or FAIL in its own file, so that the two lanes below can run side by side.
step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "CI step $name started: $*"
    if "$@" >"$log" 2>&1; then
        echo PASS >"$results/$name"
        echo "CI step $name: PASS ($((SECONDS - start)) s)"
    else
        echo FAIL >"$results/$name"
        echo "CI step $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 40 "$log"
    fi
}

# The verdict must be SIGNOFF PARTIAL with no failed check; the exit code alone would let OPEN pass.
signoff_checked() {
    local out="$1"
    shift
    signoff run signoff/lilyturf_fec.toml "$@" --out "$out" 2>&1 | tee "$out.log"
    [ "${PIPESTATUS[0]}" -eq 0 ] || return 1
    tail -n 1 "$out.log" | grep -q "^SIGNOFF PARTIAL" || return 1
    ! grep -q "^FAIL" "$out.log"
}

# FUNCTION LANE
function_lane() {
    step model-selftest python3 model/lilyturf_model.py --selftest
    step cases-current python3 model/gen_cases.py --check
    step layout-rules-rejects make layout-rules-rejects
    step signoff-function signoff_checked build/ci/signoff_function --only lock,design,bench,mutants,coverage -j 4
}

# FLOW LANE
# The flow target also runs the floorplan check and its rejection of a macro turned R180. CI places
# without the timing-driven passes, which only the timing runs need: its checks are structural, and
# global placement then takes 9 minutes instead of 25.
flow_lane() {
    step flow-place make flow-ci FLOW_ARGS=GPL_TIMING_DRIVEN=0
    step signoff-early signoff_checked build/ci/signoff_early \
        --early build/flow/results/asap7/lilyturf_fec/base/3_3_place_gp.odb
}

function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait "$function_pid" "$flow_pid"

passed=0
failed=0
for name in model-selftest cases-current layout-rules-rejects signoff-function flow-place signoff-early; do
    verdict=$(cat "$results/$name" 2>/dev/null || echo MISSING)
    echo "CI result $name: $verdict"
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
