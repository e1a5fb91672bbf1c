#!/usr/bin/env bash
# Landing checks, each run in turn; any failure fails the whole, after all have run.
set -u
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
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

# The sign-off command's verdict is its last line; PARTIAL is the best that a partial run gives.
signoff_partial() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    tail -25 "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -q "^SIGNOFF PARTIAL"
}

mkdir -p build/ci
rm -f build/ci/*.status

# The 1.25 GHz grade's flow through placement, its equivalence and its early sign-off run beside the
# other steps, in their own build folder, and are reported as one step at the end. The 2:1 derivative's
# flow through placement and its early sign-off follow them in the same job, so that the two flows do
# not share the cores with each other.
(
    ( make GRADE=1g25 ci-flow && make GRADE=1g25 eq && make GRADE=1g25 early EARLY_OUT=build/ci/early_1g25
      status=$?; echo "grade 1g25 steps ended in $SECONDS s"; exit $status ) > build/ci/grade_1g25.log 2>&1
    echo $? > build/ci/grade_1g25.status
    ( make GRADE=2x1 ci-flow && make GRADE=2x1 early EARLY_OUT=build/ci/early_2x1
      status=$?; echo "derivative 2x1 steps ended in $SECONDS s"; exit $status ) > build/ci/derivative_2x1.log 2>&1
    echo $? > build/ci/derivative_2x1.status
) &
layouts_pid=$!

step model python3 model/test_model.py
step cases python3 model/make_cases.py --check
# Eight jobs at most: the faults check builds a bench for each fault, about 3 GB each.
step function signoff_partial build/ci/function.log signoff/cranberry_sic.toml -j 8 \
    --only lock,design,bench,coverage,mutants,faults --out build/ci/function
step flow make ci-flow
step tready make tready-fanout TREADY_NETLIST=build/synth/cranberry_sic.v
step equivalence make eq
step early signoff_partial build/ci/early.log signoff/cranberry_sic.toml \
    --early build/pnr/3_3_place.def --out build/ci/early
step layout make check-layout
step spares make spare-check SPARE_LAYOUT=build/pnr/3_3_place
step eco-netlist make eco-netlist
step xcheck make xcheck
step sat-wrap make sat-wrap

# the background job's steps, by the status that each wrote
layout_steps() {
    local name=$1
    local log=$2
    local status
    status=$(cat "build/ci/$name.status" 2>/dev/null)
    if [ "$status" = "0" ]; then
        passed=$((passed + 1))
        tail -25 "$log"
        echo "--- $name passed ($(tail -1 "$log"))"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -40 "$log"
        echo "--- $name FAILED (status ${status:-missing})"
    fi
}

wait $layouts_pid
echo "=== flow, equivalence and early sign-off of the 1.25 GHz grade"
layout_steps grade_1g25 build/ci/grade_1g25.log
step layout-1g25 make GRADE=1g25 check-layout
step spares-1g25 make GRADE=1g25 spare-check SPARE_LAYOUT=build/1g25/pnr/3_3_place
echo "=== flow and early sign-off of the 2:1 derivative"
layout_steps derivative_2x1 build/ci/derivative_2x1.log
step layout-2x1 make GRADE=2x1 check-layout
step spares-2x1 make GRADE=2x1 spare-check SPARE_LAYOUT=build/2x1/pnr/3_3_place

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
