#!/usr/bin/env bash
# Every check of a landing, each run to its end. The last line counts them, and the exit code is 1 if any failed.
set -u
set -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
results=build/ci/results
planned=build/ci/planned
rm -f $results $planned

# Both chains append to one results file, whose lines are short enough to be written whole. While planning,
# a step only gives its name.
step() {
    local name=$1
    shift
    if [ -n "${planning:-}" ]; then
        echo "$name" >> $planned
        return 0
    fi
    echo "== $name: $*"
    local start=$SECONDS
    if "$@"; then
        echo "-- $name passed in $((SECONDS - start)) s"
        echo "$name passed in $((SECONDS - start)) s" >> $results
    else
        echo "-- $name FAILED in $((SECONDS - start)) s"
        echo "$name FAILED in $((SECONDS - start)) s" >> $results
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

# inputs of both chains
shared() {
    step grade make grade
}

# layout, on the flow's four threads
layout_threads=4
layout_chain() {
    step flow make route pictures route-pictures
    step floorplan-check make check-floorplan
    step spare-check make spare-check
    step spare-check-faults make spare-check-faults
    step flow-gate python3 scripts/flow_gate.py
    step equivalence make equiv EQUIV_THREADS=$layout_threads
    step signoff-beam-early judged build/ci/beam_early.log \
        signoff run signoff/nsb_beam.toml --early build/nsb_beam/7_placed.def -j $layout_threads --out build/signoff/ci_beam_early
    step signoff-top-early judged build/ci/top_early.log \
        signoff run signoff/nsb_top.toml --early build/nsb_top/7_placed.def -j $layout_threads --out build/signoff/ci_top_early
}

# function, on seven threads, so that CI takes eleven of the machine's fifteen cores
jobs=${CI_JOBS:-7}
function_chain() {
    step model make model
    step cases make cases-check
    step bench make -f tb/bench.mk bench BENCH_JOBS=$jobs
    step signoff-beam-function judged build/ci/beam_function.log \
        signoff run signoff/nsb_beam.toml --only lock,design,bench,mutants,coverage -j $jobs --out build/signoff/ci_beam_function
    step signoff-top-function judged build/ci/top_function.log \
        signoff run signoff/nsb_top.toml --only lock,design,bench,mutants,coverage -j $jobs --out build/signoff/ci_top_function
    step unit sh tests/unit/solver/run.sh
    step beam-unit sh tests/unit/beam/run.sh
    step hold-mutants make hold-mutants HOLD_MUTANTS_WORKERS=$jobs
    step flag-mutants make flag-mutants FLAG_MUTANTS_WORKERS=$jobs
    step gate-faults make gate-faults GATE_FAULTS_WORKERS=$jobs
}

# The chains share only the grade, which neither writes again. The steps are listed first, so that one that a
# broken chain never reached still counts as failed.
planning=1 shared
planning=1 layout_chain
planning=1 function_chain
shared
start=$SECONDS
(layout_chain; echo "layout chain ended after $((SECONDS - start)) s") 2>&1 | tee build/ci/layout.log | sed -u 's/^/layout   | /' &
layout=$!
(function_chain; echo "function chain ended after $((SECONDS - start)) s") 2>&1 | tee build/ci/function.log | sed -u 's/^/function | /' &
function=$!
wait $layout || echo "layout-chain FAILED, the chain ended with status $?" >> $results
wait $function || echo "function-chain FAILED, the chain ended with status $?" >> $results

# verdicts, in the order of the steps
echo "== steps, $((SECONDS - start)) s after the chains started"
while read -r name; do
    grep "^$name \(passed\|FAILED\) " $results || echo "$name FAILED, no result" | tee -a $results
done < $planned
grep '^[a-z]*-chain FAILED' $results
passed=$(grep -c '^[^ ]* passed ' $results)
failed=$(grep -c '^[^ ]* FAILED' $results)
if [ "$failed" -gt 0 ]; then echo "failed: $(grep '^[^ ]* FAILED' $results | cut -d ' ' -f 1 | tr '\n' ' ')"; fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
