#!/usr/bin/env bash
# Every check of a landing, each run to its end. The last line counts them, and the exit code is 1 if any failed.
set -u
cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "-- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "-- $name FAILED in $((SECONDS - start)) s"
    fi
}

# a sign-off run passes when its verdict is no FAIL or ERROR
judged() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    tail -40 "$log"
    return $status
}

mkdir -p build/ci

# model and cases
step model make model
step cases make cases-check

# the grade's Liberty, which every sign-off corner reads
step grade make grade

# function, at both levels
step signoff-beam-function judged build/ci/beam_function.log \
    signoff run signoff/nsb_beam.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out build/signoff/ci_beam_function
step signoff-top-function judged build/ci/top_function.log \
    signoff run signoff/nsb_top.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out build/signoff/ci_top_function

# the solver's unit testbench, both vector sets, and the weight hold's mutants against the testbench
step unit sh tests/unit/solver/run.sh
step hold-mutants make hold-mutants

# release 1.4's patched copy: its model, testbench and the flag's mutants
step eco-model make eco-model
step eco-bench make eco-bench
step eco-mutants make eco-mutants
step signoff-eco-function judged build/ci/eco_function.log \
    signoff run signoff/nsb_top_eco2.toml --only lock,design -j "$jobs" --out build/signoff/ci_eco_function

# layout at full size through detailed routing
step flow make route pictures route-pictures
step eco-flow make eco
step floorplan-check make check-floorplan
step spare-check make spare-check
step spare-check-faults make spare-check-faults
step flow-gate python3 scripts/flow_gate.py
step equivalence make equiv

# constraints and taps on the placed layouts
step signoff-beam-early judged build/ci/beam_early.log \
    signoff run signoff/nsb_beam.toml --early build/nsb_beam/7_placed.def -j "$jobs" --out build/signoff/ci_beam_early
step signoff-top-early judged build/ci/top_early.log \
    signoff run signoff/nsb_top.toml --early build/nsb_top/7_placed.def -j "$jobs" --out build/signoff/ci_top_early

if [ -n "$failures" ]; then echo "failed:$failures"; fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
