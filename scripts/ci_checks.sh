#!/usr/bin/env bash
# Checks run on every landing; the last line counts them.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

# signoff prints its verdict last; PARTIAL is the best an --only or --early run can give
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# A step that ran in the background: its output, then its status
finish() {
    local pid=$1
    local output=$2
    wait "$pid"
    local status=$?
    cat "$output"
    return $status
}

mkdir -p build/ci

# sources, testbench, coverage (from the RTL freeze on) and mutants
# The top's run writes only to its own folders, so it runs alongside the partition's steps and is counted last.
signoff_step build/ci/function_top.log signoff/dgb_top.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_top > build/ci/function_top.out 2>&1 &
function_top=$!
step "channel: lock, design, bench, coverage" \
    signoff_step build/ci/function_channel.log signoff/dgb_channel.toml \
    --only lock,design,bench,coverage --out build/signoff/ci_function_channel

# partition through global placement, with its own checks
step "channel: flow through global placement" make channel-ci
step "channel: floorplan and scan targets" make channel-check-floorplan
step "channel: early constraints and taps" \
    signoff_step build/ci/early_channel.log signoff/dgb_channel.toml \
    --early build/dgb_channel/ci/placed.odb --out build/signoff/ci_early_channel

# top on its synthesized netlist
step "top: synthesis" make top-synth
step "top: early constraints" \
    signoff_step build/ci/early_top.log signoff/dgb_top.toml \
    --early build/dgb_top/synth.v --out build/signoff/ci_early_top

step "top: lock, design, bench, coverage, mutants" finish "$function_top" build/ci/function_top.out
step "own check: M6 band cases" make m6-bands-cases
step "own check: held route shape comparisons on bad inputs" make held-route-cases

# the delivered RTL, the frozen one with the patches in eco/
step "delivered RTL: lock, design, bench at both levels" make eco-bench
step "delivered RTL: the bench fails on the frozen RTL and on each broken variant" make eco-cases

if [ "$failed" -gt 0 ]; then
    printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
